Specification
=============

The router forwards IPv4 multicast between eight gigabit Ethernet ports. A frame that passes the receive and header checks is stored once, as a chain of 64-byte cells in the on-chip buffer, and is looked up by its source and group address in the external SRAM. The entry lists up to 32 legs, and each leg names one of 256 logical interfaces (a port and a VLAN). Each leg is checked against its interface record, the legs that survive are packed into dense copy slots, and each port's queue admits a descriptor of the stored frame for every copy that fits. On the way out each copy gets its VLAN tag, a TTL one lower, an updated header checksum and a new FCS. The stored chain goes back to the free list when its last copy has been read. Control frames (IGMP, PIM and link-local) can instead be sent to the management processor, which can also send frames of its own on any set of ports.

Pins and registers are in Interface. Clocks, reset synchronizers and crossings are in Clocks and resets, and the protocol that allocates, shares and returns cells is in Cell lifetime.

The core runs at 90 MHz (11.1 ns), the SRAM controller at 150 MHz (6.67 ns), the transmit MACs at 125 MHz and each receive MAC on its PHY's 125 MHz clock (8 ns, within 100 ppm). The formats below are declared in the package ``router_pkg``, which is the reference for every bit position.

Frame acceptance
----------------

Receive MAC
~~~~~~~~~~~

The receive MAC of each port runs on its PHY's receive clock and looks at RXD only while RX_DV is high. A frame starts at the first 0xD5 byte after RX_DV rises. Any number of 0x55 bytes before it is accepted, including none. If another byte comes first, the MAC ignores the burst until RX_DV falls and counts it as a receive error. A burst already under way at the release edge of a receive reset is handled as in section Resets instead. A frame ends when RX_DV falls.

The frame length L counts the bytes from the destination address through the FCS. The MAC checks the FCS (the CRC-32 of IEEE 802.3) and holds back the last four bytes of the frame, so the FCS never enters the receive FIFO and a stored frame holds L − 4 bytes. The MAC writes four bytes per 36-bit word and closes every frame with one status word. It makes the words of a frame visible to the core only once 15 data words (60 bytes) have been written or the frame has ended. When a frame ends before its words are visible, a runt or a frame whose data words found the FIFO full before the fifteenth, the MAC withdraws its data words and writes the status word alone, so a runt never takes a cell.

Every frame gets exactly one outcome. Where several checks fail, the first row that applies decides.

.. list-table::
   :header-rows: 1
   :widths: 18 42 22 18

   * - Check
     - Fails when
     - Action
     - Counter
   * - Overflow
     - a data word finds the receive FIFO full except for the place kept for the status word, or the status word finds it full (Receive FIFO words)
     - rest of the frame dropped
     - ``RX_OVERFLOW``
   * - Length
     - byte 1,523 of the frame arrives
     - frame cut, rest ignored until RX_DV falls
     - ``RX_TOO_LONG``
   * - Receive error
     - RX_ER is asserted in any byte while RX_DV is high, preamble and SFD included, or a byte other than 0x55 precedes the SFD
     - frame dropped
     - ``RX_ERROR``
   * - Runt
     - L < 64
     - frame dropped, data withdrawn
     - ``RX_RUNT``
   * - FCS
     - the CRC of the frame does not match its FCS
     - frame dropped
     - ``RX_FCS_ERROR``
   * - none
     -
     - frame passed to the parser
     - ``RX_GOOD``, ``RX_BYTES``

A frame of 1,522 bytes is accepted whether or not it carries a tag. A jabbering PHY that holds RX_DV high is cut at byte 1,523 and counted once, and the port receives again after RX_DV falls. Overflow cannot happen while frames flow at up to the product's rate of 11.9 Mpps, with the standard 20 bytes of preamble and gap (section Rates), because the parser empties the FIFO at one word per core cycle and the lookups keep up. That is 360 MB/s against 125 MB/s of data, and 90 M status words/s against at most 62.5 M/s of the shortest bursts (Counters, section Event rates). Above that rate frames can outrun the lookups, which reach at most 15 M/s because the core takes one response word per cycle and six per lookup. 64-byte frames with no preamble and one idle cycle do so on eight ports (15.15 M/s), and the frames that the full FIFOs then drop are counted in ``RX_OVERFLOW``. Overflow also happens when the parser waits, as it does for every lookup while the SRAM domain is held (Resets), and then every frame that the full FIFO drops is counted once, however long the wait.

Receive FIFO words
~~~~~~~~~~~~~~~~~~

The receive FIFO holds 512 words of 36 bits (``rx_word_t``) in one block RAM. The first byte of a word is in bits 7:0.

==========  ======  =======================================================================
Field       Bits    Meaning
==========  ======  =======================================================================
kind        35:34   01 data word, 10 status word
last_bytes  33:32   valid bytes minus one, 3 in every data word except the last of a frame
data        31:0    four frame bytes, or the status below
==========  ======  =======================================================================

The status word (``rx_status_t``) carries the flags of the table above and the length.

==========  ======  =======================================================================
Field       Bits    Meaning
==========  ======  =======================================================================
overflow    15      receive FIFO overflow
runt        14      L < 64
too_long    13      cut at byte 1,523
rx_error    12      RX_ER while RX_DV is high, or a bad byte before the SFD
fcs_error   11      FCS mismatch
length      10:0    L, or 1,523 for a cut frame
==========  ======  =======================================================================

A data word is stored only while the FIFO has more than two free places, so a frame whose data fill the FIFO still finds a place for its status word. Once the FIFO is full, a status word finds none, and its frame is owed. The MAC counts the owed frames and writes an owed status word for each as soon as a place is free, at most one per core cycle. An owed status word has ``overflow`` set, length 0 and every other field 0, and the core sees it as a frame without data. While any frame is owed, every newer frame is owed as well. Its data words are dropped and its status word adds to the count, even when a place is free, so the owed words stay ahead of newer frames and the core sees every frame in arrival order.

The count of owed frames is 32 bits wide and wraps, like the ``RX_OVERFLOW`` counter that it feeds, so the counter still reads the number of dropped frames modulo 2^32. A hold of the shortest bursts (62.51 M/s at +100 ppm) would wrap it after 68.7 s, and a hold of 64-byte frames at line rate after 48 minutes. A reset of the receive FIFO, from either side, clears the count together with the frames stored in the FIFO, and those frames are not counted.

Header checks
~~~~~~~~~~~~~

Each port has its own parser in the core. It reads one FIFO word per cycle, packs 32-byte rows for the cell buffer, takes a new cell at byte 1, 65, 129 and so on, and checks the headers as they pass. It decides at the status word.

If bytes 12 and 13 are 0x8100, the frame carries an 802.1Q tag. Its tag control field is at bytes 14 and 15, its EtherType at bytes 16 and 17 and its IPv4 header at byte 18. Otherwise the EtherType is at bytes 12 and 13 and the IPv4 header at byte 14. The header length H is 18 or 14 accordingly. The arrival VLAN is the VID of the tag, or ``PORT_CONTROL.pvid`` of the port when the frame is untagged or its VID is 0. The priority and DEI bits stay in the stored frame for the rewrite.

The checks below apply to frames that passed the MAC, in the order of the rows. The free-list check 7 comes before the TTL check 6, and between them a frame of a class that ``PUNT_CONTROL`` enables on its port leaves the checks as a control frame (Control-plane path). The first row that applies decides.

.. list-table::
   :header-rows: 1
   :widths: 6 64 30

   * - Step
     - Frame is dropped when
     - Counter
   * - 1
     - the EtherType, after at most one tag, is not 0x0800
     - ``RX_NOT_MULTICAST``
   * - 2
     - the IP version is not 4, or IHL < 5
     - ``RX_HEADER_ERROR``
   * - 3
     - the total length is below 4 × IHL, or above L − 4 − H
     - ``RX_HEADER_ERROR``
   * - 4
     - the ones-complement sum of the 4 × IHL header bytes, taken as 16-bit words, is not 0xFFFF
     - ``RX_HEADER_ERROR``
   * - 5
     - the destination address is outside 224.0.0.0/4, or the destination MAC is not 01:00:5E followed by a zero bit and the low 23 bits of the group
     - ``RX_NOT_MULTICAST``
   * - 7
     - the parser met an empty free list while it stored the frame
     - ``RX_NO_BUFFER``
   * - control
     - not dropped: the frame is of an enabled class, IGMP (protocol 2), PIM (protocol 103) or link-local (224.0.0.0/24), and is offered to the punt hand-off instead of the lookup
     - ``PUNT_FRAMES``, ``PUNT_POLICED`` or ``PUNT_DROPS``
   * - 6
     - the TTL is 0 or 1
     - ``RX_TTL_EXPIRED``

IP options are allowed, so check 2 passes every IHL from 5 to 15. A header with options is checked over its full length and its options are forwarded unchanged. IGMPv2 and IGMPv3 reports carry the Router Alert option (IHL 6), and they reach the classification like any other frame. Bytes after the IP packet (Ethernet padding of a short frame, or trailing bytes of a long one) are stored and forwarded as received. Fragments are forwarded like any other packet, because the key holds no port numbers. The source address is not checked.

Every other frame is dropped and counted in ``RX_NOT_MULTICAST``: broadcast and unicast frames, ARP, IPv6, frames with two tags or an 802.1ad tag (0x88A8), and MAC control frames. The router never sends PAUSE and ignores it. Link-local groups (224.0.0.0/24) are looked up like any other group unless ``PUNT_CONTROL.link_local`` of the port sends them to the host, so do not install them if they must stay on their link. A control frame still passes checks 1 to 5, so one with a bad header checksum is counted in ``RX_HEADER_ERROR``, and one that met an empty free list is counted in ``RX_NO_BUFFER`` whatever its class.

A frame that passes every step and is not a control frame gives a lookup request. Its context (key, head cell, cell count, stored length, arrival port and VLAN, tag flag, TTL and IP total length, ``packet_context_t``) waits in order in the core. A frame that fails any step is counted and its chain is released at once.

Bucket hashing
--------------

The flow key (``flow_key_t``) is 64 bits, the source address in bits 63:32 and the group address in bits 31:0. Five hash functions of the key are used, all linear over GF(2). Bit ``j`` of a hash is the parity of the key ANDed with one 64-bit mask:

* ``h2(key)`` has 12 bits. Bit ``j`` uses ``H2_MASK[64j+63:64j]``.
* ``h1_i(key)`` for ``i`` = 0 to 3 has 16 bits. Bit ``j`` uses ``H1_MASK[64(16i+j)+63:64(16i+j)]``.

The masks are in ``router_hash_pkg`` and its C++ twin, both written by ``scripts/gen_hash.py``. The script keeps a draw of masks only if each pair (h2, h1_i) has full rank 28 and all 76 masks together have rank 64. Two different keys therefore never share h2 and all four h1 values, and any two keys share h2 and one given h1_i only if their difference lies in a subspace of dimension 36, which for random keys has probability 2^-28.

h2 selects one of the 4,096 entries of the displacement table (``displacement_t``, 18 bits):

============  ======  ============================================
Field         Bits    Meaning
============  ======  ============================================
select        17:16   which h1 function the group of this h2 uses
displacement  15:0    XORed into that h1 value
============  ======  ============================================

The bucket of a key is ``h1_select(key) xor displacement``, with both fields taken from entry ``h2(key)``. Word ``w`` (0 to 5) of bucket ``b`` is at SRAM address ``{b, w[2:0]}``, so the 512K-word SRAM holds 65,536 buckets. Words 6 and 7 of each bucket are unused. A lookup reads the displacement table once, when its request is granted.

SRAM entry
----------

Each SRAM word has 64 data bits and 8 SECDED check bits (bits 71:64). An entry takes words 0 to 5 of its bucket.

======  ==========================================================
Word    Contents
======  ==========================================================
0       the key
1       entry control (``entry_control_t``, below)
2 to 5  legs. Leg ``8(w−2)+k`` is in bits ``8k+7:8k`` of word ``w``
======  ==========================================================

=============  ======  ===================================================================
Field          Bits    Meaning
=============  ======  ===================================================================
valid          63      the entry is installed
rpf_check      62      drop frames that did not arrive on the expected port and VLAN
reserved       61:60   write 0
arrival_port   59:57   expected arrival port
arrival_vlan   56:45   expected arrival VLAN
scope_zone     44:41   scope zone (0 to 15) of the group, selects a record's boundary bit
reserved       40:6    write 0
leg_count      5:0     number of legs, 0 to 32. A larger value is taken as 32
=============  ======  ===================================================================

Only legs 0 to ``leg_count`` − 1 are evaluated. Legs at or above ``leg_count`` are not offered and not counted. An entry with no legs is valid, and its frames are released without a copy.

SECDED(72,64) protects every word. Check bit ``j`` is the parity of the data ANDed with ``SECDED_MASK[64j+63:64j]``. The column of data bit ``i`` is the ``i``-th of the 56 bytes of weight 3 in increasing order, followed by the first eight bytes of weight 5. The syndrome is the received check byte XOR the recomputed one:

===================================  ===========================================
Syndrome                             Result
===================================  ===========================================
zero                                 clean
equal to the column of data bit i    bit i flipped back, corrected
weight one                           a check bit is wrong, data clean, corrected
any other value                      uncorrectable
===================================  ===========================================

The same code protects each 64-bit quarter of a cell buffer row.

A lookup has one outcome, and the first row that applies decides:

=========================================================  ==========================  ===================
Condition                                                  Outcome                     Counter
=========================================================  ==========================  ===================
any of the six words is uncorrectable                      dropped                     ``LOOKUP_UNCORRECTABLE``
word 1 is not valid, or word 0 differs from the key        dropped                     ``LOOKUP_MISS``
rpf_check is set and the arrival port or VLAN differs      dropped                     ``RPF_FAIL``
none                                                       legs evaluated
=========================================================  ==========================  ===================

Lookup crossing
~~~~~~~~~~~~~~~

Only the bucket and an 8-bit sequence number cross to the SRAM domain (``lookup_request_t``: sequence number in bits 23:16, bucket in 15:0). The SRAM controller reads the six words in order with no dependent read, decodes them and returns six response words (``lookup_response_t``):

=============  ======  ==========================================
Field          Bits    Meaning
=============  ======  ==========================================
sequence_low   71:69   low three bits of the request's sequence
word_index     68:66   word number, 0 to 5
uncorrectable  65      the word could not be corrected
corrected      64      one bit was corrected
data           63:0    the word after correction
=============  ======  ==========================================

At most eight lookups are outstanding. The core grants no new request while eight contexts wait, so the three sequence bits name every outstanding lookup uniquely. The core takes one response word per cycle and compares its sequence bits with the context at the head of the context FIFO. A word that does not match is discarded and counted in ``LOOKUP_DISCARDED``. Such a word can only come from a fault, because of the reset rule below.

The request FIFO, the response FIFO and the controller's lookup engine are reset as a unit from either side. A core-only reset therefore cancels every lookup in progress, and no response from before the reset can reach the core. An SRAM-domain reset turns every outstanding lookup into a miss, counted in ``LOOKUP_MISS`` for the frame's port, and releases its chain. While the SRAM domain is held in reset, no new lookup is granted. A parser whose frame waits for its lookup stops reading its receive FIFO, so frames that arrive meanwhile wait there, and once the FIFO is full they are dropped and counted in ``RX_OVERFLOW``. The waiting lookups are read normally after the release.

Entry commit
~~~~~~~~~~~~

You write a whole entry through the staging registers (six words and a bucket) and then commit it. The controller writes word 1 with its valid bit clear, then words 0, 2, 3, 4 and 5, then word 1 as staged, as one burst between two lookups. No lookup reads between the writes of a burst. If the SRAM domain is reset during the burst, word 1 is left invalid or as it was, never valid over words of two entries, and ``ENTRY_STATUS.interrupted`` stays set until the next commit. You must then repeat the commit. The pin-level sequence is in Interface, section Entry commit.

SRAM contents are undefined after power-up. Commit every one of the 65,536 buckets (an all-zero entry will do) before you enable a port.

Installing groups
~~~~~~~~~~~~~~~~~

Keys with the same h2 form a group, and the group shares one select and one displacement. You keep a shadow of the displacement table, of which buckets are used, and of the keys of every group. To install a key K:

1. Compute ``g = h2(K)`` and read the group's select ``s`` and displacement ``D`` from your shadow.
2. If bucket ``h1_s(K) xor D`` is free, commit K's entry there. No other entry moves.
3. Otherwise find a new select and displacement for the whole group G (its keys and K). Try the current select first, then the other three. Skip a select under which two keys of G share the h1 value, because no displacement can separate them. For the select kept, step through the 65,536 displacements from a random start and take the first for which every bucket ``h1_s(k) xor D`` of G is free and is not one of G's current buckets.
4. Move the group under traffic:

   a. Commit every key of G into its new bucket, and wait for ``ENTRY_STATUS.busy`` to clear after each commit.
   b. Write the new displacement and select for ``g`` (``DISP_INDEX``, ``DISP_LOW``, then ``DISP_HIGH``, which stores both fields in one write).
   c. Commit an invalid entry into each old bucket of G.

A lookup reads the displacement entry once and sees the old or the new pair whole. Until step b it reaches an old bucket, which still holds its key's entry. After step b it reaches a new bucket, which was complete before the switch. The new buckets never overlap the old ones, so no entry that a lookup can reach is ever half written or belongs to another key. The controller holds each commit until every lookup whose bucket was computed before the command write has read the SRAM (Interface, section Requests that meet), so step c needs no wait after step b. K itself misses until step b, as it should.

To remove a key, commit an invalid entry into its bucket. To change its legs, commit the new entry into the same bucket.

The table is sized for a load of one bucket in four, for example 16,384 entries. Groups then hold 4 keys on average. A random displacement puts a group of ``n`` keys into free buckets with a probability of about 0.75^n, so step 3 tries about 3 displacements for a group of 4 and about 32 for a group of 12. With 16,384 random keys there are 1.34 × 10^8 pairs, each sharing h2 and h1_0 with probability 2^-28, so 0.50 such pairs are expected, and a table of that size holds at least one with probability 1 − e^-0.5 = 39 %. Step 3 then moves that pair's group to another select. The pair defeats that select only if it also shares the second h1 value, and no pair can share all four.

Interface records
-----------------

Each of the 256 logical interfaces has a 64-bit record (``interface_record_t``) and a 16-bit outer part (``outer_tag_t``). Each of the sixteen lanes holds its own copy of all 256 records, which it prunes by. The egress holds a copy in two sets (epochs) of the fields that it rewrites by, which are ``tag_out``, ``vlan`` and the outer part, 29 bits per interface.

==============  ======  ======================================================================
Field           Bits    Meaning
==============  ======  ======================================================================
enable          63      the interface forwards
port            62:60   output port
tag_out         59      1: send tagged with ``vlan``. 0: send untagged
vlan            58:47   VLAN of the interface, for tagging and for the arrival rule
ttl_threshold   46:39   smallest received TTL that is forwarded
mtu             38:25   largest IP total length, in bytes, that is forwarded
boundary        24:9    bit ``z`` set: the interface is a boundary of scope zone ``z``
reserved        8:0     write 0
==============  ======  ======================================================================

The outer part is staged and read back through ``RECORD_OUTER`` (Interface, section Interface records):

==============  ======  ======================================================================
Field           Bits    Meaning
==============  ======  ======================================================================
outer_pcp       15:13   PCP of the outer tag
push            12      1: push an outer tag in front of the inner part of every copy
outer_vid       11:0    VID of the outer tag
==============  ======  ======================================================================

Each epoch also has its own outer TPID, taken from ``OUTER_TPID`` by the commit that made the epoch active. The lanes never see the outer part, so pruning does not depend on it.

Prune rules
~~~~~~~~~~~

A leg is checked against its record with the values of its frame and entry. The rules apply in this order, and a pruned leg is counted under the first rule that prunes it and no other. The TTL is the TTL as received, before the decrement. The IP length is the total length field of the IPv4 header.

====  ==========  ==========================================================  ======================
Rule  Name        The leg is pruned when                                      Counter
====  ==========  ==========================================================  ======================
1     disabled    ``enable = 0``                                              ``PRUNED_DISABLED``
2     arrival     ``port`` = arrival port and ``vlan`` = arrival VLAN         ``PRUNED_ARRIVAL``
3     boundary    ``boundary[scope_zone] = 1``                                ``PRUNED_BOUNDARY``
4     TTL         received TTL < ``ttl_threshold``                            ``PRUNED_TTL``
5     MTU         IP total length > ``mtu``                                   ``PRUNED_MTU``
====  ==========  ==========================================================  ======================

A frame whose TTL equals the threshold is forwarded, and so is one whose IP length equals the MTU. A threshold of 2 or less never prunes, because frames with a TTL below 2 are dropped at ingress. Note that the common convention of multicast routing daemons forwards when the TTL exceeds the threshold, so add one to a threshold taken from such a configuration.

Rule 2 compares the port and the inner VLAN only, and ignores the outer part. An interface that pushes a service VLAN on the port and VLAN of the frame's arrival interface is therefore pruned as arrival, like every other interface with that port and VLAN. A copy can therefore never leave on its arrival port and arrival VLAN inside a service VLAN. Another inner VLAN on the pushing interface avoids the prune, but with ``tag_out = 1`` the copy then carries that VLAN as its customer VLAN, so the workaround suits only an interface that sends no inner tag.

The MTU applies to the IP packet. The frame on the wire is 18 bytes longer untagged and 22 bytes longer tagged, plus any trailing bytes that it arrived with. A copy that gets a tag inserted can therefore reach 1,526 bytes if the frame arrived untagged at 1,522 bytes, and 1,530 bytes with an outer tag pushed as well. To keep copies within 1,522 bytes, set ``mtu`` to 1,500 or less on an interface that sends one tag (``tag_out = 1`` or ``push = 1``), and to 1,496 or less on one that sends both.

Record update
~~~~~~~~~~~~~

You stage a record and commit it (Interface, section Interface records). The sixteen lane copies and the egress copy change together, between packets, so both passes of a packet use one set of records. Each packet carries the epoch of the set that it was evaluated with, in every bundle word, and the reader rewrites each copy with the record of that epoch. A commit works on the inactive set:

1. It waits until nothing of the inactive epoch is outstanding. ``RECORD_STATUS.busy`` and ``draining`` stay set while it waits, and staging writes and commands are ignored.
2. It replays the record of the previous commit into the inactive set, so that both sets differ only by the newest record.
3. Between two packets, it writes the new record into the inactive set and into every lane copy, and makes that set active. Later packets carry the new epoch.

The count of an epoch covers the packets evaluated with it that have not finished dispatch, and every copy admitted with it and not yet released, the copy being read among them. A packet between the lanes and the queues is thus counted before its copies are admitted, so a second commit cannot overwrite the set that such a packet will use.

A copy is released once its last word is in the transmit FIFO, so the wait covers the words that the wire must take first: the words held ahead of the wire and the 320 cells of the inactive epoch. Up to 530 words are held ahead of the wire, the FIFO's 512, its two read registers and the transmit MAC's 16-word stage. The slowest earlier copies are strips of 64-byte frames, 14 words in 672 ns, and the slowest queue is 320 copies of 76 bytes, 18 words in 768 ns (see Queue time). The last of those copies enters the FIFO when the wire has taken 320 × 18 = 5,760 words, 530 of them strips: 530 / 14 × 672 ns + 5,230 / 18 × 768 ns = 25.4 µs + 223.1 µs = 248.6 µs, or 249.0 µs counted in whole copies (38 strips and 291 copies). A commit therefore waits at most 249.0 µs while every port transmits or has its link down, inject frames included (below). While the transmit domain is held in reset, queued copies do not leave and a commit waits until the reset ends.

An inject frame goes ahead of the next queued copy, so a frame that enters the transmit FIFO during the drain would lengthen the wait. The inject engine grants no port while ``draining`` is set. A reader that holds a grant and has not yet started its move puts the grant aside while it sees ``draining`` at 1, goes on with its copies, and takes the grant again at its first copy boundary after the drain. The readers see ``draining`` one cycle after the engine, through a register in the egress, so a move can still start in the cycle in which ``draining`` rises. A move starts only when the FIFO has room for the whole frame, and the reader then writes one word per cycle without a stall. A frame whose move started before the readers saw ``draining`` therefore lies whole in the FIFO, among the 530 words that the derivation counts, and no inject frame enters the FIFO after it until the drain ends. A grant made before the commit whose reader is still writing a copy is put aside in the same way, so the case of an earlier derivation, in which that frame was moved after the copy in progress and the wait grew to 255.7 µs, cannot happen.

The derivation counts the words ahead of the wire at the rate of strips, 14 words per 672 ns. An inject frame of 53 bytes or more takes no longer per word, because the MAC pads it to 60 bytes and a frame of 53 to 56 bytes fills 14 words. A frame of 1 to 52 bytes takes the same 672 ns for fewer words, down to one word for 1 to 4 bytes. The host bus does not limit how many such frames a FIFO can hold. Each send is one frame, and a send of the frame already in the buffer takes one ``INJECT_COMMAND`` write, or two accesses (about 0.5 µs) with the status read that shows ``busy`` clear, less than the 672 ns that the frame takes on the wire. A host that sends short frames without a pause can therefore fill the FIFO of an idle port with 512 one-word frames, which take 344 µs to leave. On a port with a full queue the reader sends an inject frame at each copy boundary, so the 530 words can be 35 pairs of a one-word frame and a strip (15 words in 1,344 ns), 47.5 µs instead of 25.4 µs, and the wait grows to about 271 µs. The bound therefore rests on a rule: every inject frame must have at least 53 bytes. Pad a shorter frame with zeros to 60 bytes, as the procedure in Interface does. The device sends frames of 1 to 52 bytes as written, but while such frames wait in a FIFO a record commit can take longer than 249.0 µs.

With that rule the wait is 249.0 µs whether or not an inject is in progress at the commit, and Interface, section Interface records, gives 250 µs.

Compaction and dispatch
-----------------------

Sixteen lanes evaluate one leg each per cycle, legs 0 to 15 in the first pass and 16 to 31 in the second. A surviving leg (``survivor_t``) carries its leg number and its record's port.

A 32-input prefix sum gives each survivor its dense slot: the slot of leg ``i`` is the number of survivors among legs 0 to ``i`` − 1. Slot ``n`` falls in group ``n / 8`` at slot position ``n mod 8``, so a packet with ``m`` survivors fills ``ceil(m / 8)`` groups (at most four).

The dispatcher offers one group per cycle to all eight queues at once. From a group, each port takes one bundle word that holds the group's copies for that port in slot order. Each queue therefore takes at most one bundle word per cycle, and dispatch never waits on a queue.

The unit works in frames of five cycles and takes a packet in the first cycle of a frame. Every packet runs all four group cycles, whatever its survivors, and a group without survivors writes no word, so a packet with no survivor writes nothing. The rate does not depend on the survivors or on pruning: one packet per 5.0 cycles (18 M packets/s), against 7.56 cycles per packet for eight ports of 64-byte frames. A packet that arrives in another cycle of the frame waits up to four cycles for the next one.

Bundle word (``bundle_t``, 108 bits):

==============  ======  ================================================================
Field           Bits    Meaning
==============  ======  ================================================================
reserved        107:98  zero
head            97:86   first cell of the chain
cells           85:81   cells in the chain, 1 to 24, charged per copy
length          80:70   stored bytes, L − 4
epoch           69      record set that evaluated the packet
ingress_tagged  68      the frame arrived with a tag
copies          67:64   admitted copies in this word, 1 to 8
legs            63:0    leg ``k`` (interface number) of the word in bits ``8k+7:8k``
==============  ======  ================================================================

Legs from ``copies`` upward are zero. A word with no admitted copy is not written.

Queue admission
~~~~~~~~~~~~~~~

Each port has a charge, in cells. A queue admits the copies of its bundle word in slot order while ``charge + cells ≤ 320`` and drops the rest, because every copy of a packet has the same cell count. Each admitted copy adds ``cells`` to the charge. A copy for a port whose link is down is dropped. Every dropped copy is counted in ``ENQUEUE_DROPS`` of its interface. The bundle queue of a port has 512 words and never fills, because every written word charges at least one cell, so at most 320 words are queued.

Dropped copies are counted in eight banks of 256 counters, one bank per slot position. A group has at most one copy at each position, so each bank takes at most one increment per cycle. The host reads the sum of the banks (Interface, section Counters).

When the last group of a packet has been offered, the packet's refcount is written with the total number of admitted copies. A count of zero reclaims the chain at once. The bundle words of a packet become visible to the reader and to a queue flush only after that write has retired.

Buffer
------

The buffer holds 2,816 cells of 64 bytes, each two 256-bit rows. It has eleven banks of 512 rows, and cell ``n`` is rows ``2(n mod 256)`` and ``2(n mod 256) + 1`` of bank ``n / 256``. Each row has 32 check bits, one SECDED byte for each 64-bit quarter. Byte ``k`` of a row is in data bits ``8k+7:8k``. One write port serves the eight parsers round-robin, and one read port serves the eight egress readers round-robin.

A frame of length L holds ``ceil((L − 4) / 64)`` cells: one for 64 to 68 bytes, two for 69 to 132 bytes, and 24 for 1,477 to 1,522 bytes. No stored frame holds more than 24 cells.

The eight queues can charge 8 × 320 = 2,560 cells. The other 2,816 − 2,560 = 256 cells are a reserve that no queue can charge. It holds the frames that are in reception, in lookup, in dispatch or waiting for reclaim without being admitted, so that a port whose queue has room never loses a frame for lack of cells.

Buffer reserve
~~~~~~~~~~~~~~

Cells in use are of two kinds. Cells of admitted chains are covered by charges: a chain of ``c`` cells with ``k`` admitted copies charges ``k·c ≥ c``. This holds until the chain is back on the free list, because the copy whose release frees a chain keeps its charge until the walker has returned the chain's last cell. Admitted chains thus hold at most 2,560 cells. All other cells belong to frames that were never admitted, and they must fit in the reserve.

The derivation assumes frames on the wire with the standard 20 bytes of preamble and gap, and rests on three rules:

* A runt never takes a cell (see Receive MAC).
* The walker takes chains that were never admitted before released chains. It finishes the chain it is walking first, which takes at most 23 more cycles (256 ns).
* A frame is admitted, handed to the walker or handed to the punt engine within Δ = 1,002 ns of its end. That is stages 1 to 12 of the latency table plus the 42-cycle lookup queue (see Latency). Frames dropped by a check are handed over sooner. A control frame is answered at the hand-off within 306.7 ns (steps 1 to 3) plus 16 cycles for its last quarter's grant and 24 for the answer, 751 ns in all, and a refused one then raises its ABORT like a dropped frame, at most 18 round-robin cycles later (951 ns).

A chain that the punt engine holds was never admitted and can be held much longer than Δ, while the host reads the store, so it is counted apart. From its hand-off until the refcount manager takes the engine's release, its cells are in the punt charge, which never exceeds 24 cells.

Pick any instant t, and let t0 be the last instant before t at which the walker held no chain of an unadmitted frame. Every unadmitted cell held at t belongs to a frame that is still in reception or that ended after t0 − Δ. A frame that ended earlier was admitted or handed over before t0, and if it was handed to the walker it had been walked by t0. A control frame that ended earlier and was taken by the punt engine is walked by t0 if the engine released it before t0, and otherwise its cells are in the punt charge at t0, at most 24 cells. A control frame that ended after t0 − Δ is already counted among the frames of its port, wherever it is held. On one port such frames are the first of them, which can hold 24 cells, and the frames received after it. The frame size with the most cells per byte on the wire has 65 stored bytes (69 bytes, two cells), so a port takes at most two cells per 712 ns. Since t0 the walker has returned at least one cell per cycle after its first 256 ns. With T = t − t0, the cells held outside every charge are at most

``U(T) = 8 × (24 + 2 × ceil((T + 1,002 ns) / 712 ns)) − max(0, floor((T − 256 ns) / 11.1 ns)) + 24``

The last term is the punt charge at t0. U is largest just after the step at T = 422 ns:

====================================================================  =====
Part                                                                  Cells
====================================================================  =====
one frame per port, in lookup, dispatch or waiting for reclaim        192
frames received since, in reception, lookup or reclaim (8 × 2 × 3)    48
returned by the walker between 256 and 422 ns                         −14
chains of the punt engine at t0, at most the punt charge              24
held at most                                                          250
reserve                                                               256
====================================================================  =====

The reserve therefore holds with 6 cells to spare, against 30 without the punt engine, and with all 2,560 charged cells in use at the same time 2,810 of 2,816 cells are taken. The punt charge of 24 cells is taken from those 30, and a larger charge would not fit. The bound stays within 256 cells for any Δ up to 1,079 ns, against 2.4 µs without the punt charge, so Δ = 1,002 ns has 77 ns to spare. A change that lengthens admission or the hand-off past that must derive the reserve again.

Queue time
~~~~~~~~~~

A queue holds 320 cells (20 KB). Counted as bytes at line rate that is 163.8 µs, which is the requirement's "about 160 µs". Counted as copies, the time to send a full queue at line rate is ``floor(320 / cells) × (copy bytes + 20) × 8 ns``:

=================================  =================================  =====  ======  ===========
Frame received                     Copy sent                          Cells  Copies  Queue time
=================================  =================================  =====  ======  ===========
64 bytes                           64 bytes                           1      320     215.0 µs
65 bytes, untagged                 65 bytes                           1      320     217.6 µs
69 bytes, untagged                 69 bytes                           2      160     113.9 µs
69 bytes, tagged                   65 bytes, tag stripped             2      160     108.8 µs
1,522 bytes                        1,522 bytes                        24     13      160.4 µs
68 bytes, untagged                 72 bytes, tag inserted             1      320     235.5 µs
68 bytes, untagged                 76 bytes, tag inserted and pushed  1      320     245.8 µs
1,522 bytes, untagged              1,530 bytes, both tags             24     13      161.2 µs
=================================  =================================  =====  ======  ===========

The shortest time is 108.8 µs, for 65-byte copies of tagged 69-byte frames: the copy charges two cells because its frame stored 65 bytes. Because the FCS is not stored, an untagged 65-byte frame takes one cell. The 20 KB per port is kept. A one-cell frame stores at most 64 bytes, and both tags add 8, so the longest time is that of 76-byte copies, 320 × 96 bytes × 8 ns = 245.8 µs. With the transmit FIFO ahead of it, it gives the wait of a record commit (see Record update).

Cell lifetime
-------------

A frame's cells pass through five steps, specified with their arbitration, pipeline and outcomes in Cell lifetime:

=======  ==================================================================================
Step     What happens
=======  ==================================================================================
ALLOC    a parser takes a free cell at byte 1, 65, 129 and so on, and links it after the last
ABORT    a frame dropped before admission (check failed, miss, lost clock, refused at the punt hand-off) releases its chain, and so does the punt engine after its copy
ADMIT    dispatch writes the refcount with the number of admitted copies
RELEASE  a reader releases a copy after its last row, and a flush releases every visible copy
RECLAIM  the walker returns a chain to the free list, one cell per cycle
=======  ==================================================================================

The refcount of a packet is kept by its head cell. A chain whose count reaches zero, or that was never admitted, is reclaimed. The buffer reserve above needs two rules of this protocol: the charge of the copy whose release frees a chain is returned only when the walker has returned the chain's last cell, and the walker takes chains that were never admitted before released chains. After traffic stops and every queue has drained, all 2,816 cells are on the free list and every charge is zero.

Egress and rewrite
------------------

Each port's reader pops a bundle word once its refcount write has retired, reads the record of the word's epoch for each copy, and reads the chain once per copy, in the order of the legs. It rewrites the copy on a 32-bit path and writes it into the port's transmit FIFO (512 words of 36 bits, ``tx_word_t``: last in bit 35, corrupt in 34, valid bytes minus one in 33:32 of the last word, data in 31:0 with the first byte in 7:0). It releases the copy after reading its last row. The transmit MAC starts a frame when the FIFO holds its first eight words or its last word. After that start the reader delivers a row at least every 17 cycles (189 ns), one of them the punt engine's slot on the read port, while the wire takes 256 ns per row, so the FIFO cannot run empty during a frame.

The rewrite of a copy, with the record ``r`` of its epoch:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Part
     - Rule
   * - Addresses
     - destination and source unchanged
   * - Outer tag
     - ``r.push = 1``: one tag is placed right after the source address, with the outer TPID of the copy's epoch, PCP ``r.outer_pcp``, DEI 0 and VID ``r.outer_vid``. ``r.push = 0``: none
   * - Tag
     - ``r.tag_out = 1``: tag 0x8100 with VID ``r.vlan``, inserted if the frame arrived untagged, translated if it arrived tagged. PCP and DEI are kept from the arriving tag, or 0 for an untagged frame. ``r.tag_out = 0``: the tag is stripped, or none is added. This inner tag follows the outer tag when both are present
   * - TTL
     - received TTL − 1
   * - Header checksum
     - RFC 1624 equation 3 with the TTL word ``m = TTL·256 + protocol`` and ``m' = m − 256``, which reduces to ``HC' = ~(~HC + 0xFEFF)`` in ones-complement arithmetic. It gives the same value as a full recomputation for every header that passed the checksum check
   * - Rest
     - IP options, payload and trailing bytes unchanged
   * - Padding
     - zero bytes up to 60 bytes before the FCS, when a strip leaves fewer
   * - FCS
     - computed over the new frame, inverted bit for bit if any row of the copy was uncorrectable

Both tags are whole 32-bit words, so the rewrite moves the rest of the frame by −4, 0, +4 or +8 bytes:

===============  =========  ====  =====================================================  =====
Arrival          tag_out    push  After the source address                               Shift
===============  =========  ====  =====================================================  =====
untagged         0          0     EtherType and payload                                  0
untagged         1          0     inner tag, EtherType                                   +4
untagged         0          1     outer tag, EtherType                                   +4
untagged         1          1     outer tag, inner tag                                   +8
tagged           0          0     EtherType and payload (tag stripped)                   −4
tagged           1          0     translated inner tag, EtherType                        0
tagged           0          1     outer tag in place of the arriving tag, EtherType      0
tagged           1          1     outer tag, translated inner tag                        +4
===============  =========  ====  =====================================================  =====

A copy therefore has ``max(L − 4 + 4·tag_out + 4·push − 4·ingress_tagged, 60) + 4`` bytes, at most 1,530 bytes for an untagged arrival of 1,522 bytes with both tags. Only a strip can need padding, because a stored frame has at least 60 bytes. The TTL and header checksum rules do not depend on the push, and ``BYTES_SENT`` counts the copy as sent on the wire, FCS included.

Control-plane path
------------------

IGMP reports, PIM messages and other link-local frames carry TTL 1 and are meant for the router itself. A port can send such control frames to the management processor instead of looking them up, and the processor can send frames of its own on any set of ports. Nothing of this path is active after a core reset, because every port's ``PUNT_CONTROL`` is 0, and the router then behaves exactly as release 1.1. The registers are in Interface, sections Control frames and Inject.

Classes
~~~~~~~

The parser classifies a frame at its status word, after checks 1 to 5 and the free-list check 7 and before the TTL check 6 (see Header checks). A frame is a control frame when its port's ``PUNT_CONTROL`` enables one of the classes that it matches, and its class is the first such class in this order: IGMP (IP protocol 2), PIM (protocol 103), link-local (destination address in 224.0.0.0/24, any protocol). The protocol is byte 9 of the IPv4 header. A control frame is never looked up and never forwarded, whatever its TTL, and it gives no lookup request. Because check 7 comes first, every control frame holds at least one cell.

Policer
~~~~~~~

Each port has a token bucket that counts cells, in sixteenths of a cell (12 bits). One counter for all ports gives a tick every 5,625 ``core_clk`` cycles (62.5 µs, 16 ticks per millisecond), and at each tick the bucket becomes ``min(tokens + PUNT_RATE, 16 × PUNT_BURST)``. ``PUNT_RATE`` (0 to 15, reset 8) is therefore in cells per millisecond, and ``PUNT_BURST`` (0 to 255, reset 48) in cells. The largest bucket, 16 × 255 = 4,080, fits the 12 bits. A core reset sets every bucket to 16 × 48. Tokens are taken only for a frame that is handed off (see Hand-off).

A frame of ``c`` cells passes only when the bucket holds ``16·c`` tokens, and the bucket never holds more than ``16 × PUNT_BURST``. A frame of more cells than ``PUNT_BURST`` is therefore always policed, even on an idle port. The reset burst of 48 passes every frame size. Keep ``PUNT_BURST`` at 24 or more on a port whose control frames can be long, for example PIM join and prune messages of up to 1,500 bytes.

The reset values pass normal IGMP traffic and keep eight ports together within what the host can read. Each host access to the store takes about 260 ns at 50 MHz (13 ``host_clk`` cycles with 9 of wait, within the 10 of Interface, section Wait bounds). A frame of ``n`` stored bytes takes one read of ``PUNT_STATUS`` and ``2 + ceil(n / 2)`` reads of ``PUNT_DATA``, and a frame of ``c`` cells stores at most 64·c bytes. The most accesses per cell is therefore 35, for a one-cell frame of 64 stored bytes (L = 68), which takes 9.1 µs. The host can read about 110 such cells per millisecond in all, with no bus time left for counters, commits or inject.

======================================  ============  ======================  ======================
Case                                    Cells per ms  Host read time per ms   Share of the host bus
======================================  ============  ======================  ======================
eight ports at the reset rate (8)       64            582 µs                  58 %
eight ports at rate 13                  104           946 µs                  95 %
eight ports at rate 14                  112           1,019 µs                102 %
eight ports at the maximum rate (15)    120           1,092 µs                109 %
======================================  ============  ======================  ======================

At the reset rate the eight ports use 58 % of the host bus in the worst case, and 42 % stays free for other work. A larger sum does not fit. At 15 cells per millisecond on every port the store gains about 10 one-cell frames per millisecond more than the host reads, and its 2,048 words hold 120 such frames of 17 words, so it is full after about 12 ms. From then on the excess is counted in ``PUNT_DROPS`` in arrival order, whatever each port's policer allows. That costs no cell and no forwarding, but reports are lost. Keep the sum of ``PUNT_RATE`` over the eight ports at 109 or less, and lower if the host needs the bus for other work. At 280 ns per access, the most that Interface, section Wait bounds allows, a one-cell frame takes 9.8 µs, the reset rate takes 63 % and the sum should stay at 102 or less. A typical IGMPv2 report is a 64-byte frame of 60 stored bytes and one cell, 33 accesses, so the reset rate passes 8 reports per millisecond per port with a burst of 48.

Hand-off
~~~~~~~~

The parser offers a control frame to the hand-off only when the conditions of an abort hold: no ALLOC in flight, no quarter waiting in its output register, and every quarter of the chain granted by the cell buffer. The punt engine therefore never reads a row before its last quarter is stored. The offer stays up until it is answered. The hand-off registers the eight offers, takes one of the held offers round-robin, decides it in the next cycle, and answers from a register. With all eight parsers offering, every offer must be answered within 24 cycles of its first cycle.

For an offer of ``c`` cells and ``n = L − 4`` stored bytes, which needs ``w = 1 + ceil(n / 4)`` store words (at most 381), the first row that applies decides:

====  ========================================================  =========================  ==================
Row   Condition                                                 Outcome                    Counter
====  ========================================================  =========================  ==================
1     tokens < 16·c                                             policed, chain aborted     ``PUNT_POLICED``
2     store level + w > 2,048, or punt charge + c > 24          dropped, chain aborted     ``PUNT_DROPS``
3     otherwise                                                 taken                      ``PUNT_FRAMES``
====  ========================================================  =========================  ==================

Only a taken frame changes state: its tokens fall by 16·c, the store level rises by ``w`` and the punt charge by ``c``, and the frame with its chain and port joins the hand-off queue in order. The chain then belongs to the punt engine. A refused frame leaves tokens, level and charge as they were, and its parser aborts the chain as it does for a dropped frame. A frame is therefore never kept waiting for the host while it holds cells. The decision compares the tokens, level and charge of the cycle before. A tick in the decision cycle gives ``min(tokens − 16·c + PUNT_RATE, 16 × PUNT_BURST)`` for a taken frame, and a frame freed by the host or a charge returned in that cycle counts from the next cycle. The hand-off queue has 32 entries and never fills, because every taken frame holds at least one cell of the 24 that the punt charge allows.

The punt charge is the cells of the chains that the punt engine holds, from the hand-off until the refcount manager takes the engine's release. The store level is the words reserved for frames taken and not yet freed by the host, whether copied or not.

Punt engine
~~~~~~~~~~~

One punt engine copies the frames of the hand-off queue into the punt store, one frame at a time and in order. A frame of ``n`` stored bytes has ``ceil(n / 32)`` rows, and row ``r`` is row ``r mod 2`` of cell ``r / 2`` of the chain. For each cell the engine reads the link table to find the next cell, except for the last, and reads the cell's rows, writing each row's 32 bytes into the store as 8 words, one per cycle. After the last row it writes the descriptor, then raises the release of the chain, and then takes the next frame.

The engine takes no input of the round-robin arbiters of the buffer's read port, the link table's read port or the refcount manager's request stage, whose priority logic lies on near-critical core paths. A free-running counter of 16 ``core_clk`` cycles gives it instead one fixed slot cycle in 16 on each of the three. In a slot cycle in which the engine has a request pending, the slot's flag, computed from registers, disables that resource's arbiter and the engine's request is served. With nothing pending the slot cycle is an ordinary cycle. The three slots may fall at different counts. A reader or other requester therefore waits at most one cycle more for a slot, because no round-robin wait at these resources reaches 16 cycles. At the refcount manager the slot keeps the reclaim credit rule and the priority of ADMIT, so an ADMIT is never delayed by it, and at the link table an ALLOC write keeps its priority over every read.

One row per 16 cycles is 5.6 M rows/s (180 MB/s), against the 120 cells/ms (0.24 M rows/s) that eight ports at the maximum rate let through. A reader needs at most one row in 20 core cycles at line rate, so the egress rates hold with the added cycle.

The engine asks for a row in the cycle after the previous row arrives, which is seven cycles after its slot, so each row takes one slot period of 16 cycles. After the last row the descriptor, the release and the first request of the next frame take one period more. While frames wait, a frame of ``r`` rows therefore takes ``16(r + 1)`` cycles: 48 cycles (533 ns) for a one-cell frame of two rows, and 784 cycles (8.7 µs) for a 24-cell frame of 1,518 stored bytes (48 rows). The charge of a frame returns when the refcount manager takes its release, about 35 cycles after the first slot of a one-cell frame.

The engine's reads share the response bus of the read port and count in ``BUFFER_CORRECTED`` and ``BUFFER_UNCORRECTABLE`` like a reader's. A frame with an uncorrectable quarter is still copied whole, corrected where it can be, with ``uncorrectable`` set in its descriptor.

The release enters the refcount pipeline exactly as a parser's ABORT does. The chain was never admitted, its count is not read, and it is pushed onto the unadmitted reclaim queue. The refcount pipeline model therefore does not change. The cell lifetime message model gains the engine as a new owner of unadmitted chains, with the hand-off, the release and a core reset while the engine holds a chain (Cell lifetime, section Messages).

Punt store
~~~~~~~~~~

The store is 2,048 words of 32 bits in four block RAMs, written by the engine and read toward the host registers. It is a ring of frames. Each frame starts with its descriptor word, and data word ``k`` that follows holds stored bytes ``4k`` to ``4k + 3``, byte ``4k`` in bits 7:0. The engine writes the descriptor after the data, because the uncorrectable flag is known only at the end, and a frame becomes ready to the host when its descriptor is written. Frames are ready in hand-off order, so the frames of one port reach the host in arrival order. The descriptor fields and the order of the host's reads are in Interface, section Control frames. The read that returns a frame's last byte, or a discard, frees its ``w`` words, and the store level falls by ``w``.

Bursts on several ports
~~~~~~~~~~~~~~~~~~~~~~~

The policers bound the mean rate of each port, not the moment at which its frames arrive, and every port shares the 24-cell punt charge and the store. A control frame that meets a full punt charge or a full store is counted in ``PUNT_DROPS`` whatever its tokens. The engine clears one-cell frames at one per 533 ns (1.9 M/s):

* One port that sends one-cell control frames at line rate (1.49 M/s) never fills the charge, and loses none.
* Two ports at line rate at once gain 1.1 M frames/s on the engine, so the charge fills after about 22 µs, some 32 frames of each port.
* Eight ports at once send a frame every 84 ns, and the charge fills after about 2.4 µs. From then on one frame is taken each time the engine clears one, and every other frame is dropped.

Of the one-cell frames of a burst on all eight ports that lasts ``D``, about ``24 + D / 533 ns`` are taken, within two frames, and the rest are counted in ``PUNT_DROPS``. Bursts of 48 frames on every port, which the reset burst lets through, last 32.3 µs, so about 85 of their 384 frames are taken and about 300 dropped. With bursts of 24 frames (16.1 µs) about 54 of 192 are taken. A long frame has the same effect. A 24-cell frame is taken only while the charge is 0 and holds all 24 cells for about 8.7 µs, so every control frame that any port offers in that time is dropped. A store that the host has not read has the same effect once it is full. The frames of one port are therefore not protected from a burst of another, and which frames survive depends on the order of arrival. A lost report is sent again by its receiver at the next query.

Inject
~~~~~~

The inject buffer is one 512 × 36 block RAM, 512 words of 32 bits or 2,048 bytes, with word ``k`` holding bytes ``4k`` to ``4k + 3`` and byte ``4k`` in bits 7:0, as in the receive and transmit FIFOs. The host writes the frame two bytes at a time after ``INJECT_LENGTH``, which rewinds the write pointer. A send is taken only when exactly ``ceil(length / 2)`` writes of ``INJECT_DATA`` were made since the last write of ``INJECT_LENGTH``, so a frame whose writes were cut by a reset of either side of the bus is never sent with a good FCS. A core reset sets ``INJECT_LENGTH`` to 0, and a send of length 0 is never taken. The buffer and the count are kept after a send, so a send repeated without new data sends the same frame. Writes and sends while an inject is in progress are ignored, and Interface, section Inject, gives the ``refused`` flag that shows them.

After a send the inject engine serves the ports of the mask one at a time, in ascending order:

1. If the port's link is down, its queue is flushing or its transmit domain is held in reset, the port drops its share. ``INJECT_DROPS`` of the port counts it and its ``dropped`` bit is set.
2. Otherwise the engine waits while a record commit waits for its drain (``RECORD_STATUS.draining``), and then grants the port's reader.
3. The reader takes the grant at its next copy boundary, at once when it is idle. It checks the link, the flush and the transmit reset again and drops the share as in step 1 if any applies. Otherwise it holds at the boundary until its transmit FIFO has room for the whole frame (``ceil(length / 4)`` words), and moves the frame into the FIFO at one word per cycle, with the last flag and the valid bytes on the final word. A reader whose queue never empties therefore still sends the frame, because the FIFO drains while the reader holds.
4. If ``draining`` rises before the move has started, the reader puts the grant aside and goes on with its copies. It takes the grant again at its first copy boundary after ``draining`` falls (section Record update).
5. When the last word is in the FIFO, or the share was dropped, the engine goes on with the next port of the mask. ``busy`` clears after the last.

The inject frame is not rewritten. The transmit MAC pads it to 60 bytes and appends the FCS. It goes ahead of the next queued copy and is not charged to the queue. A link lost or a flush begun after the move has started does not stop it, as for a copy. A transmit-domain reset cuts it as it cuts a copy, counted in ``TX_ABORTED`` and in ``INJECT_STATUS.aborted``. The reader counts ``TX_FRAMES``, ``TX_BYTES`` (``max(length, 60) + 4``) and ``INJECT_FRAMES`` when the first word enters the FIFO, so a cut inject frame counts as sent, like a cut copy. A frame that is whole in the FIFO when a later transmit reset empties it also stays counted in ``INJECT_FRAMES``, as a copy stays counted in ``COPIES_SENT``, although it never leaves.

An inject frame adds up to 1,550 bytes on the wire (12.4 µs) to the queue time of its port. On a port with a full queue a share takes at most about 29 µs: the rest of the copy being written (up to 12.4 µs), the wait for room (up to 12.3 µs for a frame of 382 words) and the move (4.2 µs). A send to all eight ports then clears ``busy`` within about 235 µs, plus the wait of any record commit that starts before the last port has begun its move. No inject frame enters a FIFO while a record commit drains, so a host that sends one frame after another cannot stretch that wait (section Record update).

Counters
--------

Every counter is 32 bits and lives in the core, so no count crosses a clock. Reading, width, wrap and folding are in Interface, section Counters. Per port (index is the port):

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Counter
     - Counts
   * - ``RX_GOOD``, ``RX_BYTES``
     - frames that pass every receive MAC check, and their bytes L
   * - ``RX_OVERFLOW``, ``RX_TOO_LONG``, ``RX_ERROR``, ``RX_RUNT``, ``RX_FCS_ERROR``
     - frames with that MAC outcome (see Receive MAC)
   * - ``RX_ABORTED``
     - partial frames aborted because their receive domain entered reset (a lost receive clock or ``CONTROL.rx_reset``)
   * - ``RX_NOT_MULTICAST``, ``RX_HEADER_ERROR``, ``RX_TTL_EXPIRED``, ``RX_NO_BUFFER``
     - frames dropped by the parser (see Header checks)
   * - ``LOOKUP_MISS``, ``LOOKUP_UNCORRECTABLE``, ``RPF_FAIL``
     - frames dropped by the lookup, including misses caused by an SRAM-domain reset
   * - ``TX_FRAMES``, ``TX_BYTES``
     - copies and inject frames whose first word the reader wrote into the port's transmit FIFO, and their bytes as sent (destination address through FCS)
   * - ``TX_ABORTED``
     - copies and inject frames whose writing into the transmit FIFO was cut by a transmit-domain reset
   * - ``PUNT_FRAMES``
     - control frames taken at the punt hand-off
   * - ``PUNT_POLICED``
     - control frames refused at the hand-off for too few tokens
   * - ``PUNT_DROPS``
     - control frames refused at the hand-off for store room or punt charge
   * - ``INJECT_FRAMES``
     - inject frames whose first word the reader wrote into the port's transmit FIFO
   * - ``INJECT_DROPS``
     - shares of an inject dropped by the port (link down, flushing or transmit reset)
   * - ``TX_CORRUPTED``
     - copies sent with an inverted FCS after an uncorrectable row

Per interface (index is the interface number):

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Counter
     - Counts
   * - ``COPIES_SENT``, ``BYTES_SENT``
     - the same events as ``TX_FRAMES`` and ``TX_BYTES``, by the copy's leg
   * - ``ENQUEUE_DROPS``
     - copies dropped at enqueue, by a full charge or a link down, banked by slot position
   * - ``COPIES_FLUSHED``
     - copies released by a queue flush
   * - ``PRUNED_DISABLED`` to ``PRUNED_MTU``
     - legs pruned by each rule, banked by lane

Global (index 0): ``LOOKUP_DISCARDED`` (response words dropped on a sequence mismatch), ``SRAM_CORRECTED`` (SRAM words corrected), ``BUFFER_CORRECTED`` and ``BUFFER_UNCORRECTABLE`` (64-bit quarters of cell rows).

The counts add up. On a port whose receive domain and the core stay out of reset, every frame that starts with an SFD while the port is enabled is counted once in ``RX_GOOD``, ``RX_OVERFLOW``, ``RX_TOO_LONG``, ``RX_ERROR``, ``RX_RUNT``, ``RX_FCS_ERROR`` or ``RX_ABORTED``. Every ``RX_GOOD`` frame is dropped under one parser or lookup counter, is counted in ``PUNT_FRAMES``, ``PUNT_POLICED`` or ``PUNT_DROPS``, or has its legs evaluated. For every interface, every evaluated leg is counted once in ``COPIES_SENT``, ``ENQUEUE_DROPS``, ``COPIES_FLUSHED`` or one prune counter, once the queues are empty. ``TX_FRAMES`` of a port is the sum of ``COPIES_SENT`` over the copies sent on it plus the port's ``INJECT_FRAMES``, and ``TX_BYTES`` likewise adds ``max(length, 60) + 4`` for each inject frame. A copy or inject frame cut by a transmit-domain reset, and a complete one lost with the transmit FIFO, count as sent because their transmission began. For every inject accepted while the core stays out of reset, each port of the mask counts the frame once, in ``INJECT_FRAMES`` or in ``INJECT_DROPS``.

Event rates
~~~~~~~~~~~

Receive events reach the counters without back-pressure, so the receive path and its counters must keep up with the fastest traffic that the ports can deliver. The worst case is every port receiving the shortest bursts that the receive MAC counts, back to back. Such a burst is an SFD, or one byte other than 0x55, in a single receive cycle with RX_DV high, followed by one cycle with RX_DV low. It takes 16 ns and counts in ``RX_RUNT`` (a frame of L = 0) or ``RX_ERROR``. Each port then gives 62.5 M events/s (62.51 M at +100 ppm), and the eight ports give 500 M/s, 5.6 per core cycle.

Each burst is one status word in the receive FIFO. The stages that carry it must each take one word per burst:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - Takes
     - Worst case
   * - receive MAC, one status word per burst
     - one word per two receive cycles
     - 62.5 M/s per port
   * - receive FIFO crossing, read every core cycle
     - 90 M words/s per port
     - 62.5 M/s per port
   * - parser, one status word without data words per cycle
     - 90 M/s per port
     - 62.5 M/s per port, 90 M/s while a backlog or owed words drain
   * - ``RX_RUNT``, ``RX_ERROR`` and ``RX_OVERFLOW``, gathered per port
     - 90 M/s per port, 720 M/s in all
     - 500 M/s in all, 720 M/s while backlogs drain
   * - other receive kinds, through the receive bank of four ports
     - one per core cycle
     - 0.63 per core cycle on average, queued as below

``RX_RUNT``, ``RX_ERROR`` and ``RX_OVERFLOW`` are the outcomes that a status word without data can carry. They are not queued one by one. Each port gathers them in its own small counts, which are added to the stored totals as one amount per counter when the port's turn comes. Each of the eight ports and the device-wide counters has one turn in nine core cycles, so a gathered count holds at most nine events between two turns, and these counters stay exact at up to one event per core cycle and port.

After the parser has waited, for example through an SRAM hold, its FIFO drains at one word per core cycle, so status words without data can reach it in every cycle. The owed status words of a full FIFO (Frame acceptance, section Receive FIFO words) need no spacing of their own for the same reason. The MAC writes at most one per core cycle, and only into a place that a read of the parser has freed, so the parser takes them at most one per cycle, each with one ``RX_OVERFLOW`` event. That is within the gathered count's one event per core cycle and port. None of them enters a receive queue, and they only move the frames with data further apart, so the queue bound below holds unchanged.

The transmit counters of each port and the device-wide counters are gathered in the same way. The rates of the sent, prune and drop counters are in section Rates.

Every other receive kind needs a frame of at least 64 bytes, or a receive reset (``RX_ABORTED``, at most once per reset). Such a frame gives at most three events: ``RX_GOOD``, ``RX_BYTES`` and a drop reason, ``RX_GOOD``, ``RX_BYTES`` and one lookup outcome, or ``RX_GOOD``, ``RX_BYTES`` and one punt outcome. A control frame's outcome replaces the lookup outcome and comes from its own parser, like a drop reason, and the parser starts no new frame before the hand-off has answered, so the row of a dropped frame in the table of Receive queues covers it and the bound below holds unchanged. A frame with three events takes the parser at least 19 cycles (15 data words, the status word and three cycles at the end), even when it drains a backlog of its FIFO. Ports 0 to 3 share one receive bank and ports 4 to 7 the other, so on average each bank receives at most 4 × 3 / 19 = 0.63 events per cycle. At line rate it is far less: 64-byte frames with no preamble and one idle cycle arrive every 528 ns, which gives 22.7 M events/s per bank, 25 % of its cycles.

Receive queues
^^^^^^^^^^^^^^

These events wait in one queue per source. There are nine sources, the eight parsers and the lookup unit, and an event goes to the bank of its port, so the lookup unit feeds both banks through one queue. No source is held when its queue is full, so the queues must hold the worst case, not the average. A source pushes at most the following:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Source and case
     - Events
     - Spacing
   * - parser, dropped frame
     - 3 in consecutive cycles
     - frames end at least 19 cycles apart
   * - parser, forwarded frame
     - 2 in consecutive cycles
     - at least 20 cycles, because the lookup grant comes two cycles after the request
   * - parser, frame with a MAC error and data
     - 1
     - at least 17 cycles
   * - parser, frame cut by a receive reset
     - 1 (``RX_ABORTED``)
     - at least 5 cycles after the events of the previous frame. Nothing follows until the reset ends and 60 bytes of a new frame have arrived
   * - lookup unit, SRAM answering
     - 1 per lookup
     - at least 3 cycles, and at most two events in any 8 cycles, because a lookup takes six response words
   * - lookup unit, SRAM-domain reset
     - the outstanding contexts as misses, at most 8
     - 3 cycles, because the refcount manager takes a chain from the lookup unit at most every third cycle. The first can follow the last answered miss by 3 cycles

Each bank has a round-robin arbiter over the nine queues whose head event belongs to it. Its pointer steps through the sources 0 to 8 (the parsers, then the lookup unit) in every cycle, whatever is granted, and the first requesting queue at or above the pointer wins, else the lowest. The grant is registered and pops the queue in the next cycle. A receive queue does not request in the cycle of its grant, so it is served at most every other cycle, and a waiting queue is served at the latest when the pointer reaches its number, within nine cycles. In the bank of ports 4 to 7 the lookup unit therefore comes first only when the pointer is 8.

Two causes take a bank's slot. The grant of that cycle is then not taken, and the queue keeps its head for a later grant.

* The clearing of the counter banks after a core reset takes every slot of both banks for 1,536 cycles.
* A read of ``COUNTER_LOW`` for a counter that is counted through a queue takes one slot of that counter's bank, once every event that was queued when the read arrived has been counted. Two reads take slots at least 27 core cycles apart with ``host_clk`` at 50 MHz, as measured in ``unit-host``.

Nothing else takes a slot.

A reset of the SRAM domain gives at most nine misses in a row 3 cycles apart (two answered misses and seven contexts, or one and eight), or two answered misses, a gap of 6 cycles and eight contexts. The worst case for a queue is such a flush with all its misses for ports 4 to 7, while parsers 4 to 7 end a dropped frame every 19 cycles and host reads take slots of that bank during the flush.

The bound is derived by the cycle model ``tb/unit/host/event_bound.cpp``. It steps both receive bank arbiters, the nine queues and the snapshot sequence of ``host_counters`` cycle by cycle, the barrier and the host slot included, and it loses a push that meets a full queue as the RTL does. The flush starts in cycle 50. The model sweeps every start phase of the four parsers (19 each) and every phase of the pointer in cycle 0 (9). A host read of a counter of ports 4 to 7 is requested first in every cycle from 20 cycles before the flush to 10 cycles into it for the nine misses, or 20 cycles into it for the split flush, and again every 20 core cycles after each request, but no sooner than 8 cycles after the previous slot. That is closer than the 27 cycles that the bus allows at 50 MHz. ``make event-bound-full`` runs the whole sweep, and runs outside the test command because it takes about 6 minutes on 15 threads and 9 minutes on 4. With the model of commit 32805e6 it gives:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Flush and host reads
     - Cases
     - Lookup queue
     - Parser queues
   * - nine misses, no read
     - 1,172,889
     - 5
     - 3
   * - nine misses, reads from 20 before to 10 into the flush
     - 35,186,670
     - 6
     - 3
   * - split flush, no read
     - 1,172,889
     - 5
     - 3
   * - split flush, reads from 20 before to 20 into the flush
     - 46,915,560
     - 6
     - 3
   * - either flush, frames cut with ``RX_ABORTED`` in cycles 50 to 79, no read
     - 35,186,670 each
     - 6
     - 4
   * - nine misses, frames cut with ``RX_ABORTED`` in cycle 58, reads as above
     - 35,186,670
     - 6
     - 4
   * - split flush, frames cut with ``RX_ABORTED`` in cycle 58, reads as above
     - 46,915,560
     - 5
     - 4

No event is lost with 8 entries. The model as it stands gives the same figures, and no case fills a queue. The deepest queues and the cases that ``make event-bound`` replays for them are:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Queue
     - Entries at most
     - Case
   * - lookup unit, no host read
     - 5
     - parsers 4 to 7 from cycles 0, 0, 10 and 10, pointer 4 in cycle 0, nine misses from cycle 50
   * - lookup unit, with host reads
     - 6
     - the same, with the host slot in cycle 56
   * - lookup unit, ports cut by receive resets
     - 6
     - parsers 4 to 7 from cycle 12, each cut by a receive reset with its ``RX_ABORTED`` in cycle 58, pointer 3 in cycle 0, nine misses from cycle 50, with or without a host read
   * - parser, frames not cut
     - 3
     - three events per frame against the lookup flush in the same bank, as in the first case
   * - parser, ports cut by receive resets
     - 4
     - the case of the cut frames

A receive reset, from ``CONTROL`` or from a lost receive clock, can cut a frame on each of ports 4 to 7 during the flush. The ``RX_ABORTED`` of a cut frame comes at least 5 cycles after the events of the frame before it, and so falls inside the 19 cycles that the derivation above gives each frame. In the model each parser ends its frames every 19 cycles from its phase as long as a frame ends at least 5 cycles before the ``RX_ABORTED``, the four ``RX_ABORTED`` come in one cycle, and the port's next frame ends 43 cycles later. With the cut frames the lookup queue reaches 6 entries without a host read. With host reads the model takes ``RX_ABORTED`` in cycle 58 only, as ``unit-host`` does. The first host slot then falls between cycles 53 and 62 in 12,307,320 of the nine-miss cases, which the bench never reached, and the lookup queue still reaches 6 at most, so this case is now derived for ``RX_ABORTED`` in cycle 58. Host reads with ``RX_ABORTED`` in other cycles, and ports cut in different cycles, are not swept.

Reads repeated every 20 cycles go no deeper than one read, because each snapshot waits for every event queued when it arrives, the flush backlog included. Without the barrier the same model gives 7 entries for the cut frames with one read. An earlier random search over irregular schedules (frames further apart, shorter bursts and misses in both banks) found no deeper queue, and the parser queues stayed at 4 even with a slot taken every 14 cycles. It also found that a flush into the bank of ports 0 to 3 is served first for pointers 4 to 8 and leaves at most 2 entries without a host read. Neither result was repeated with ``event_bound.cpp``.

The queues are therefore 8 entries deep (``QUEUE_DEPTH`` of ``host_counters``). A queue takes a push only while its level is below its depth, even in a cycle in which it is popped, so it needs one entry more than its deepest level, and a sweep fails in any case that fills a queue to its depth, whether or not a push meets it there. With 6 entries the quick sweep fills a queue in 692 cases and loses one event, in the nine-miss case with cut frames and reads. With 7 the whole sweep loses none. The queue takes a power of two because its pointers wrap. The same depth serves the eight queues of the sent counters. The deeper queues take no more distributed RAM, because a 16 × 4 RAM holds eight entries as well as four. Out of context the host port grows by 87 LUT4, 6 carry cells and 68 flip-flops (5,392 LUT4 and 4,249 flip-flops against 5,305 and 4,181), and the core clock reaches 140.3 and 135.0 MHz on seeds 1 and 2 against 139.8 and 136.7 MHz before. ``unit-host`` drives the case above through the host bus and checks that the lookup queue reaches exactly 5 entries without a read and 6 with the host slot in cycle 56 (at the two faster host clocks of the bench, because at the slowest the slot never falls on that cycle), and that every count of the case is exact. It drives the case of the cut frames in the same way and checks that the lookup queue reaches exactly 6 entries without a read and no more with one.

``unit-host`` depends on ``make event-bound``, which replays the three lookup cases of the table in the model, and the 18 runs of the event burst bench (``tb/unit/host/event_burst_tb.sv``), and fails unless the model gives the levels that the benches check and, with four entries, loses events in the same runs as the bench (burst 0 at shifts 1, 7 and 8, and burst 1 at shift 8). It then runs the quick sweep, which takes every third parser phase and every third cycle of ``RX_ABORTED``. That grid alone misses the deepest lookup queue of the split flush with cut frames and no read (parsers 4 to 7 from cycle 2, pointer 3, ``RX_ABORTED`` in cycle 66), where it gives 5 entries against 6. The quick sweep therefore also runs, for each row of the sweep table, the case in which the whole sweep first finds that row's deepest lookup queue, 3,500,802 cases in all. Both sweeps fail unless the deepest lookup and parser queues of every row equal the table's, so a quick sweep that misses a worst case fails too. ``make event-bound`` runs the model at the ``QUEUE_DEPTH`` of ``host_counters``, so a shallower queue in the RTL fails ``unit-host``, and ``EVENT_QUEUE_DEPTH`` sweeps another depth. At 6 entries (``make unit-host EVENT_QUEUE_DEPTH=6``) the quick sweep fails with 692 cases that fill a queue, the added case of the split flush among them, and at 7 and 8 it passes. On 4 threads of a loaded machine it took 6 to 11 seconds, the same as without the added cases.

During the clearing no queue is served at all. No receive event is expected then, because every port is disabled after a core reset and cannot be enabled before ``STATUS.core_ready``, which waits for the clearing. The parser counts nothing at the end of a frame of a disabled port. It does count ``RX_ABORTED`` for a frame cut by a receive reset or a lost receive clock, even on a disabled port. If a ninth such frame of one port were cut during the clearing, its event would find the queue full and would be lost, and simulation reports the overflow as an error. This needs frames at the pins of a PHY that ``PHY_RESET`` still holds in reset, so it is not expected in service, but nothing in the core prevents it.

Rates
-----

The worst case is every port receiving 64-byte frames at line rate, each with 32 legs.

.. list-table::
   :header-rows: 1
   :widths: 34 24 42

   * - Item
     - Figure
     - Derivation
   * - Minimum frame on the wire
     - 84 bytes, 672 ns
     - 64 + 8 preamble + 12 gap
   * - Packet rate
     - 11.905 Mpps
     - 8 × 1.488 Mpps
   * - Core cycles per packet
     - 7.56
     - 90 MHz / 11.905 Mpps
   * - Lookup reads
     - 71.4 M/s of 105 M/s
     - 6 per packet, against 70 % of 150 MHz, which leaves room for entry commits and turnaround
   * - Response words taken by the core
     - 71.4 M/s of 90 M/s (79 %)
     - one per core cycle
   * - Legs offered
     - 381 M/s
     - 32 per packet
   * - Lane cycles
     - 2 per packet, 26 %
     - two passes of 16 lanes
   * - Dispatch cycles
     - 5 per packet, 66 %
     - four group cycles of 8 slots for every packet and one free cycle
   * - Buffer writes
     - 23.8 M rows/s, at most 33.7 M of 90 M
     - 2 rows per 64-byte frame. The most is 3 rows per 89 bytes on the wire (65 stored bytes)
   * - Buffer reads
     - 23.8 M rows/s, at most 35.3 M of 90 M
     - the most is 3 rows per 85-byte copy (65 stored bytes, tag stripped)
   * - Write and read share of a port
     - 360 MB/s
     - one 32-byte row per 8 core cycles, against 125 MB/s
   * - Refcount operations
     - 23.8 M/s of 90 M
     - one admission and one release per copy sent
   * - Punt engine slots
     - 5.6 M/s on each of the read port, link table and refcount request stage
     - one cycle in 16. Eight ports at the maximum policer rate need at most 0.24 M rows/s
   * - Prune counter increments
     - at most 1 per lane bank per cycle, 26 % on average
     - a lane sees at most two legs per packet
   * - Drop counter increments
     - at most 1 per slot bank per cycle, 53 % on average
     - one copy per slot position per group
   * - Sent counter increments
     - 11.9 M/s of 90 M
     - one per copy at line rate
   * - Copies sent per port, 64-byte arrivals
     - 1.488, 1.420 or 1.359 M/s
     - copies of 64, 68 or 72 bytes take 672, 704 or 736 ns on the wire. A pushed copy has 64 bytes when it arrived tagged with ``tag_out = 0``, 68 bytes when it arrived tagged with ``tag_out = 1`` or untagged with ``tag_out = 0``, and 72 bytes when it arrived untagged with ``tag_out = 1``

Latency
-------

The requirement is that no more than 2 µs pass from the last bit of a frame at the receive pins to the first preamble bit of its first copy at an idle port. The worst case has the other seven ports loaded with 64-byte frames at line rate, 32 legs each, and one frame from each of them ending in the cycle before the measured frame. The measured frame also has 32 legs, and its copy for the idle port is in its fourth group.

The stages below are the cycles that the RTL takes, counted from the RTL and checked against ``tb_latency_idle_port`` with a probe on the measured frames of port 7 (84 frames of the full run). Each crossing counts one cycle of the launching clock and three of the capturing clock (two synchronizer stages and the read). Steps 6, 9 and 12 are taken from the probe, because they run through the SRAM pins, the refcount manager's write pipeline and the cell buffer's read pipeline, and the other steps are counted. For a stage, the column Measured gives the least that the probe saw, which is the stage without queueing, and for a queue the most.

====  ==================================================================  ======================  ==========  ==========
Step  Stage                                                               Cycles at most          Time        Measured
====  ==================================================================  ======================  ==========  ==========
1     receive MAC, last FCS bit to the last data word and status written  4 receive               32.0 ns
2     receive crossing, frame shown by the receive FIFO, first word       1 receive + 7 core      85.8 ns     99.1 ns with step 1
      taken by the parser
3     parser, 15 data words, first cell and status word                   17 core                 188.9 ns    188.9 ns
4     parser end of frame, registered request and choice, grant           3 core                  33.3 ns     33.3 ns
5     hash, displacement read, request and context written                3 core                  33.3 ns     33.3 ns
6     request crossing, SRAM read, response crossing, first word taken    14 core (measured)      155.6 ns    155.6 ns
7     six response words and the result register                          6 core                  66.7 ns     66.7 ns
8     second leg pass, prefix sum, four group cycles, last bundle word    16 core                 177.8 ns    177.8 ns
9     ADMIT, refcount write retired, words visible                        6 core (measured)       66.7 ns     66.7 ns
10    bundle word fetched and taken by the reader                         2 core                  22.2 ns     22.2 ns
11    sizes (LOAD), record read, first row request taken                  3 core                  33.3 ns     33.3 ns
12    row grant, read pipeline, rewrite, first word written               11 core (measured)      122.2 ns    122.2 ns
13    words 2 to 8 written                                                7 core                  77.8 ns     77.8 ns
14    transmit FIFO crossing and transmit MAC to the first preamble bit   1 core + 8 transmit     75.1 ns     64.2 ns
\     pipeline total                                                                              1,170.7 ns
\     cell allocation, 7 parsers ahead in the ALLOC round-robin           7 core                  77.8 ns     66.7 ns
\     lookup queue, 7 lookups of 6 response words ahead                   42 core                 466.7 ns    388.9 ns
\     fan-out frame, the packet waits for phase 0                         4 core                  44.4 ns     44.4 ns
\     record store, 7 readers ahead                                       7 core                  77.8 ns     0
\     read round-robin, 7 readers ahead of the first row                  7 core                  77.8 ns     55.6 ns
\     punt engine's slot on the read port, ahead of the first row         1 core                  11.1 ns
\     latency                                                                                     1,926.3 ns  1,632 ns
====  ==================================================================  ======================  ==========  ==========

Step 6 covers the request FIFO crossing, the address and output registers of the SRAM controller, the read latency of three ``sram_clk`` edges from launch to capture (Interface timing budgets), the fabric register of the captured word, the syndrome and decode registers, the wait of word 0 for word 1, the response FIFO crossing and the input register of the result stage. The queueing rows give the most waiting that the RTL allows in each place. The measured latency is the largest that the scoreboard saw from the last bit at the receive pins to the first preamble bit at the transmit pins, in the short and in the full run alike. Its frame waited 14 cycles for the lookup grant and 21 behind earlier response words (the lookup queue), 4 for phase 0 and 4 at cell allocation, and the rest is the counted pipeline within a cycle of the receive and transmit clocks.

Only the six places in the table queue. A lookup ahead costs six cycles, because the core takes one response word per cycle, and it shows partly as a late grant (step 4), while eight lookups are outstanding, and partly as a late first response word (step 6). Seven frames is the most that can be ahead, because a batch of eight lookups clears in 533 ns and each port ends at most one frame per 672 ns. An entry commit of about ten SRAM cycles between lookups is absorbed, because the SRAM finishes its eight lookups ahead of the core. The ALLOC arbiter grants one parser per cycle and answers two cycles later, and those two cycles are part of step 3. The record store and the read port each serve the eight readers round-robin. ADMIT goes ahead of every other request at the refcount manager, so step 9 does not wait behind releases.

The punt engine's fixed slots (section Punt engine) add one cycle, on the read port. The seven readers ahead of the first row take at most 8 cycles with the row's own grant, so at most one slot cycle of 16 falls among them, and the row waits 11.1 ns more. The copy's path does not wait for the other two slots. Its first eight words come from row 0 of the head cell, whose number is in the bundle word, so no link read comes before the transmit MAC starts. At the refcount manager the copy's path has only the ADMIT of step 9, which goes ahead of the slot, and the ALLOC of step 3 has its own arbiter and keeps its priority at the link table. The lookup and dispatch do not use the three resources. The Measured column is that of ``tb_latency_idle_port``, and ``tb_latency_idle_punt`` measures the same case while the punt engine copies frames without a pause.

An outer tag does not change the table. The reader emits the outer word in the cycle in which it would otherwise emit the fourth word of the copy, without taking a word from its shift register, so the eighth word of a pushed copy enters the transmit FIFO in the same cycle as that of a copy without the push, and the transmit MAC starts at the same edge. Only the end of the copy moves, by one word, or two with an inserted inner tag, and the FIFO absorbs that. ``tb_latency_idle_push`` sends the probe's copy to the idle port with both tags inserted and measures the same largest latency as without the push.

The latency is at most 1.93 µs (1,926.3 ns), 74 ns inside the requirement, against 1,915.2 ns without the punt engine. The RTL must meet each cycle count of the table, keep at most eight lookups outstanding, start a frame at eight words, grant the ALLOC, record and read ports round-robin, and give the punt engine no more than one cycle in 16 on the read port. The testbench measures the latency (``tb_latency_idle_port`` in Test plan).

Resets
------

Each clock domain can be reset alone. The sources, synchronizers and FIFO reset rules are in Clocks and resets, section Resets. No interface accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 14 22 40 24

   * - Domain
     - Held in reset by
     - While held
     - After release
   * - Core
     - either PLL unlocked, ``CONTROL.core_reset``, configuration
     - Forwarding stops. The receive, transmit and lookup FIFOs are reset as units, so the receive domains stop taking frames, every transmit MAC ends its frame in progress with an inverted FCS, and the SRAM lookup engine is held in reset. An entry commit in progress stops. Queues, cells, charges, refcounts, epochs and counters are lost. Host accesses to core registers complete at once with read data 0xDEAD and ``STATUS.refused`` set. Every PHY reset is asserted and MDC stops
     - The core clears the displacement table, every record copy and every counter, puts all 2,816 cells on the free list and then sets ``STATUS.core_ready``. SRAM entries are kept. You must write the displacement table and the records again, release the PHYs and enable the ports. The first host access after ``core_ready`` is executed once
   * - SRAM
     - upper-left PLL unlocked, ``CONTROL.sram_reset``
     - Outstanding lookups are misses (``LOOKUP_MISS``) and their chains are released. New lookups wait for the release, so frames back up into the receive FIFOs, and once one is full every further frame of its port is dropped and counted once in ``RX_OVERFLOW``, however long the hold. A commit in progress leaves the entry invalid or as it was, with ``ENTRY_STATUS.interrupted`` set. New entry commands wait. The SRAM pins are idle and ``STATUS.sram_ready`` is 0
     - The waiting lookups are read normally after the release. A waiting entry command runs
   * - Transmit
     - upper-right PLL unlocked, ``CONTROL.tx_reset``
     - All eight transmit FIFOs are reset as a unit and every transmit MAC stops, so a frame on the wire is cut without a valid FCS and complete copies left in a FIFO are lost. Each reader drops the rest of the copy it was writing, releases it and counts it in ``TX_ABORTED``. Readers then wait. Queues keep admitting until their charge is full. Record commits wait. TXC keeps running
     - Each reader starts with its next copy, so the first word that a MAC takes after the release is the first word of a copy
   * - Receive, port p
     - ``CONTROL.rx_reset`` bit p, lost receive clock, core reset
     - The port's receive FIFO is reset as a unit. A frame that the parser was storing is aborted, counted in ``RX_ABORTED``, and its cells are released. Frames on the wire, frames stored in the FIFO and frames owed an overflow status word are lost uncounted. The port's egress is not affected
     - A frame is counted from its SFD. Every frame whose SFD comes at the release edge or later is received normally, also when RX_DV was already high and its preamble began while the domain was held. A burst in which the SFD, a byte other than 0x55 or a byte with RX_ER came before the release edge is ignored until RX_DV falls, uncounted. The release edge is the first ``rx_clk`` edge at which the receive MAC is out of reset, the fourth ``rx_clk`` edge after the domain's reset synchronizer releases it while the core is out of reset
   * - Host
     - ``host_reset_n``
     - The bus logic and ``CONTROL`` are reset, so every domain that ``CONTROL`` held is released. Forwarding goes on. An access cut by the reset may or may not take effect
     - The handshake is rebuilt from the core side, and the first core access after ``core_ready`` reads 1 is executed once

Control-plane path in a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The punt and inject state lives in the core domain, and each reset acts on it as follows.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Domain
     - Effect on the control-plane path
   * - Core
     - The hand-off queue, the punt engine and the punt charge are emptied, the store is empty (level 0, nothing ready), and every policer bucket is set to 16 × 48 tokens. The chains that the engine or the queue held are rebuilt by the free-list sweep like every other cell. The inject engine stops with ``busy``, ``aborted`` and ``dropped`` at 0, and the inject buffer's contents are undefined. An inject frame in the transmit FIFO is lost with the FIFO, and one on the wire ends with an inverted FCS. ``STATUS.inject_aborted`` is set when the host domain saw ``busy`` at 1. ``PUNT_CONTROL``, ``PUNT_RATE``, ``PUNT_BURST``, ``INJECT_LENGTH`` and ``INJECT_PORTS`` take their reset values, so no frame is punted until you enable the classes again. With ``INJECT_LENGTH`` at 0 no send is taken until the frame is written again from ``INJECT_LENGTH``, so a frame whose writes the reset cut is never sent
   * - SRAM
     - None. Control frames are never looked up. A control frame behind a frame that waits for its lookup waits in the same receive FIFO, and can be dropped there with ``RX_OVERFLOW`` like any frame
   * - Transmit
     - A port held in reset drops its inject share, when its turn comes or when its reader checks, and counts it in ``INJECT_DROPS``. A frame being moved is cut like a copy (``TX_ABORTED``, ``INJECT_STATUS.aborted``), and the engine goes on with the next port. A frame already whole in the FIFO is lost with it and stays counted in ``INJECT_FRAMES``, and ``aborted`` is not set for it. The punt path is not affected
   * - Receive, port p
     - A control frame in reception is cut and counted in ``RX_ABORTED``. Frames already handed off stay whole in the store
   * - Host
     - None on the core-domain state. Punting and inject go on. The core keeps its read position in the head frame and its count of ``INJECT_DATA`` writes, which a host program restarted by the reset does not know. Write ``PUNT_COMMAND.discard`` first, so that your next reads start at the descriptor of the next frame, and write the inject frame again from ``INJECT_LENGTH``. A send written before that is refused unless the writes happen to match the length. ``STATUS.inject_aborted`` is cleared

No port of the path accepts a transfer while the logic behind it is in reset. Host accesses to every punt and inject register are refused during a core reset as for any core register, and the first access after ``core_ready`` is executed once. The hand-off, the engine, the store and the inject engine share the core reset with the parsers, the cell buffer and the refcount manager, so none of them hands a request across a reset boundary. A reader takes no inject grant while its transmit domain is held, and drops the share instead.

Lost receive clock
~~~~~~~~~~~~~~~~~~

The core watches an activity toggle from each receive domain. When it has not changed for 1 µs, the port's receive domain is held in reset as in the table above, ``PORT_STATUS.rx_clock`` reads 0 and ``IRQ_STATUS.rx_clock_lost`` is set for the port if its clock ran since the last core reset. The port counts as down while its clock is lost, so its egress queue is flushed as below. When the toggle changes again, the domain is released as in the table above, with no device reset. The other ports are not affected at any point.

Link down
~~~~~~~~~

A port is down while ``PORT_CONTROL.link_up`` is 0 or its receive clock is lost. The copy that its reader is sending is finished with a valid FCS. Every other copy queued before the port went down is released and counted in ``COPIES_FLUSHED``, even if the port comes up again before the reader reaches it, and copies offered while it is down are dropped at enqueue. A flush never sees a bundle word whose packet's refcount write has not retired, so a link that drops during a 32-copy dispatch cannot release a copy before it is counted. Such a word is flushed once its write has retired. When the port is up again, its queue admits copies offered after that, and sends them after the older copies have been flushed.
