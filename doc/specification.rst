Bowral-FSC specification
========================

Bowral-FSC converts an HDMI 2.1 FRL stream of 8K60 4:2:0 10-bit video into
quad-link 12G-SDI. Four FRL lanes of 72 bits per lane clock come in on the west
edge and four SDI links of 40 bits per ``sdi_clk`` leave on the east edge. The
block is built in ASAP7 at a 1.125 GHz core clock, in two levels: the lane
partition ``frl_lane``, hardened once and placed four times, and the top
``bowral_fsc``.

This document fixes the formats and the behaviour that the RTL, the reference
model and the testbench are written from. The ports and registers, and the
outcome wherever requests meet on one resource, are in the interface notes
(Bowral-FSC interface). The floorplan, clocking and power plan are in the
implementation plan (Bowral-FSC implementation plan).

Video and rates
---------------

The source raster is the SMPTE 8K60 raster of 8,800 x 4,500 pixel clocks at
2.376 GHz, so a line lasts 3.7037 us, which is 4,166.7 core cycles or 617.3
lane cycles. Lines 0 to 4,319 of a frame are active and carry 7,680 pixels.
The other 180 lines of the frame are vertical blanking and carry no video.

Video is 4:2:0 with 10-bit samples. Line ``2k`` carries 7,680 Y samples and the
3,840 Cb samples of the 2 x 2 chroma blocks of lines ``2k`` and ``2k+1``.
Line ``2k+1`` carries 7,680 Y samples and the 3,840 Cr samples of the same
blocks. A line is therefore 115,200 bits, or 7,200 characters of 16 bits.

The block carries one line per 4,167 core cycles. The raster path takes up
to two characters a cycle (see pixel_unpack below), which is 2.13 pixels a
cycle or 2.4 Gpixel/s against the source's 2.376 Gpixel/s within a line. It
takes two a cycle while the lane buffers hold released characters for it,
except in the marker step of each super-block (one cycle in 784) and where
slices carry fewer than two characters besides GAPs. GAPs cost it no cycle of
their own, since lane_merge skips every slice of four GAPs and passes a read
of GAPs alone in one cycle (see Merging lanes).

Within a line the source sends no video character before its pixels, which
arrive at 2.376 Gpixel/s (7.5 characters per ``sdi_clk`` cycle). It may hold
up to 392 characters back (one block on each lane) and then send them at the
lane rate.

With that pacing the path keeps up with the source within a line. The lanes
carry 2.59 G characters/s, GAPs included, and the path takes 2.25 G
characters/s, so a burst of held-back characters puts it at most 368
characters behind (23 words a lane), which it works off while the source
sends GAPs. A run of GAPs costs the path time only where lane_merge, at one
read of GAPs every other cycle, has not passed it by the time the characters
behind it arrive. The lane buffer budget below holds both, and the path
catches up fully in horizontal blanking.

FRL lane format
---------------

Bit order and characters
~~~~~~~~~~~~~~~~~~~~~~~~

Bit 0 of a lane word is the first in time. After alignment a lane word holds
four 18-bit characters, character ``c`` in bits ``18c+17`` to ``18c``. A
character is a 2-bit header (bits 17 and 16) and a 16-bit payload (bits 15 to
0).

=========  ===========================================
header     meaning
=========  ===========================================
``01``     data character
``10``     control character
``00``     invalid (code error)
``11``     invalid (code error)
=========  ===========================================

The two valid headers differ in both bits, so one bit error in a header gives
an invalid header and never the other type.

Control codes
~~~~~~~~~~~~~

Control payloads, after descrambling:

==========  ============  ==============================================
name        payload       use
==========  ============  ==============================================
``GAP``     ``16'hC3C3``  fill; removed by gap_filter
``LS``      ``16'h96A5``  start of an active line other than line 0
``FS``      ``16'h69B4``  frame start: start of active line 0
``PK``      ``16'hA55A``  start of a data-island packet
==========  ============  ==============================================

A control character with any other payload outside a marker word is marked
(see lane_read).

Super-blocks and markers
~~~~~~~~~~~~~~~~~~~~~~~~

Each lane is framed in super-blocks of 101 lane words: one marker word and
then four Reed-Solomon blocks of 25 words. The marker word is sent neither
scrambled nor coded by Reed-Solomon:

=========  =================================
character  value (header, payload)
=========  =================================
0          ``2'b10, 16'hE8B4``
1          ``2'b10, 16'h1D2E``
2          ``2'b10, 16'h72C9``
3          ``2'b10, 8'h9B, seq[7:0]``
=========  =================================

``seq`` is the super-block number modulo 256. The source sends the same
number on all four lanes in the same super-block. The aligner matches the
fixed 64 bits (all but ``seq``). lane_merge pairs only markers whose ``seq``
values are equal.

Scrambler
~~~~~~~~~

Every payload except those of the marker word is scrambled by XOR with a
keystream. The keystream comes from a 16-bit Fibonacci register ``s`` for
``x^16 + x^5 + x^4 + x^3 + 1``. For each keystream bit, ``b = s[15] ^ s[4] ^
s[3] ^ s[2]``, then ``s = {s[14:0], b}``, and ``b`` is the keystream bit. The
16 bits for one character apply to payload bits 0 to 15 in that order. The
register is loaded with ``16'hFFFF - N`` for lane ``N`` at every marker word,
and the first character after the marker takes the first 16 keystream bits.
Headers are never scrambled.

Reed-Solomon blocks
~~~~~~~~~~~~~~~~~~~

The code is RS(200,196) over GF(2^8) with the field polynomial
``x^8 + x^4 + x^3 + x^2 + 1`` (``0x11D``) and ``alpha = 2``. A block is 100
characters (25 words). Its bytes ``B[0..199]`` are taken high byte of a
character first, so ``B[2c]`` is payload bits 15 to 8 of character ``c`` and
``B[2c+1]`` bits 7 to 0. The code polynomial is
``c(x) = sum B[k] x^(199-k)``. The generator is
``g(x) = (x + 1)(x + alpha)(x + alpha^2)(x + alpha^3)``, and ``B[196..199]``
(characters 98 and 99) are the remainder of ``m(x) x^4`` divided by ``g(x)``,
where ``m(x)`` is made of ``B[0..195]``. The code is computed over the
payloads before scrambling. Headers are not covered.

Decoding uses the syndromes ``S_j = c(alpha^j)`` for ``j = 0..3``:

1. All four syndromes zero: no error.
2. Otherwise ``D = S1^2 + S0 S2``.
3. ``D = 0``: one error, at locator ``X = S1 / S0`` with magnitude ``S0``,
   if ``S0 != 0``, ``S1 != 0`` and ``S3 = S2 X``. Otherwise uncorrectable.
4. ``D != 0``: ``L1 = (S0 S3 + S1 S2) / D`` and ``L2 = (S1 S3 + S2^2) / D``.
   ``L1 = 0`` is uncorrectable. With ``c = L2 / L1^2``, the locators are
   ``X1 = L1 z`` and ``X2 = L1 (z + 1)``, where ``z`` solves
   ``z^2 + z = c``. No such ``z`` (trace of ``c`` not zero) is
   uncorrectable. Magnitudes are ``Y1 = (S1 + S0 X2) / L1`` and
   ``Y2 = S0 + Y1``, and a zero magnitude is uncorrectable.
5. A locator ``X = alpha^i`` is byte ``B[199 - i]``. Any ``i`` of 200 or more
   is uncorrectable.

A corrected byte is the received byte XOR its magnitude. Every pattern of at
most two byte errors is corrected. A block found uncorrectable has every one
of its words marked on the way out. Patterns of more than two errors can be
miscorrected, as with any such code.

Lane alignment and lock
~~~~~~~~~~~~~~~~~~~~~~~

lane_align keeps the previous lane word and, in every lane cycle, compares the
fixed 64 marker bits at all 72 bit offsets of the 144-bit window made of the
previous word (low bits) and the current word. The states are:

==========  ==================================================================
state       behaviour
==========  ==================================================================
SEARCH      A match at any offset (the lowest offset if several) fixes the
            offset and goes to VERIFY with one hit.
VERIFY      101 words after the last hit, a match at the same offset adds a
            hit and a mismatch returns to SEARCH. The third hit goes to
            LOCKED, and that marker word is the first one written.
LOCKED      Every 101 words the word at the marker position is checked. A
            match clears the miss count and a mismatch adds one. The fourth
            miss in a row returns to SEARCH. A missed marker position is still
            a super-block start.
==========  ==================================================================

Lock is lost also on a buffer overflow. On a loss of lock the super-block in
progress is discarded (none of its blocks is released) and the lane's write
pointer returns to the end of the last released block.

Lane buffer
~~~~~~~~~~~

Each lane writes its marker words and data words, descrambled, into a 128-word
two-clock buffer, with eight flag bits per word in a flop array beside it. Flag
bit ``2c`` is set when character ``c`` had a control header, and bit ``2c+1``
when its header was invalid. A word is written only when the buffer holds
fewer than 128 words. A word arriving at a full buffer is an overflow: it is
dropped, the lane loses lock and the overflow is counted.

The buffer budget, in words:

==========================================  =====
use                                         words
==========================================  =====
lane skew, 64 characters                    16
one block held until it is decoded          25
solver, 16 lane cycles                      16
pointer and correction crossing             4
held-back characters sent at the lane rate  23
runs of GAPs between bursts, two in a line  14
total, of 128                               98
==========================================  =====

The last two rows follow from the source pacing (Video and rates). The source
catches up after a burst of 392 held-back characters in 1.09 us, and the path
falls 368 characters behind in that time. If the source then holds characters
back again, it sends up to 455 GAPs (28.4 reads of four lane words) in 198
cycles before its next burst. lane_merge passes them in 57 cycles once the
path has drained its lag, so the next burst can find the path up to 43 cycles
late, and after a second such run 93 cycles. A line has room for two such
runs, which put the path up to 213 characters further behind, 14 words a
lane. The bench run ``source_groups`` (groups of 250 and of 392 characters,
each sent once its last is due) measured peaks of 36 to 55 words.

The budget is for traffic in MERGE. In ALIGN a lane waits at its marker for
the other lanes' markers for at most 256 core cycles (38 lane words) until the
first compare, so it holds at most its marker, first block, solver time and
that wait, 84 words. After a compare that finds unequal ``seq`` values, the
lanes that are not behind wait at their marker until the others reach their
next one. With a damaged ``seq``, or with a lane that sends noise until it
loses lock, that takes up to a super-block, which the buffer does not hold
beside a decoded block, so those lanes can overflow. The bench run
``reset_core_skew`` measured peaks of 68 words, and ``lock_loss`` 98 words on
the lane that sent noise.

The solver decodes each block in at most 16 lane cycles after its last word
arrives, and then releases the block to the core side as one entry of the
correction queue. An entry holds the block's last word address, whether the
block follows a marker word, the uncorrectable flag and up to two corrections
(word address, byte lane 0 to 7, magnitude). The queue has eight entries.
Since 128 words hold at most five released blocks, it never fills. The first
entry after a marker covers the marker word and its 25 data words.

lane_read
~~~~~~~~~

The core side reads only words of released blocks, in order. It applies the
corrections of the word's block by XOR and registers the result at the
partition port four core cycles after the request. Byte lane ``b`` of a
buffer word is bits ``8b+7`` to ``8b``, so byte lane ``2c+1`` is the high
byte of character ``c``. Each character leaves with a control flag and a mark:

- A character with a valid header keeps its type.
- A character with an invalid header takes its type from its corrected
  payload: control when the payload is one of ``GAP``, ``LS``, ``FS`` or
  ``PK``, data otherwise.
- A character is marked when its block was uncorrectable, or when it is a
  control character whose payload is none of the four codes. Marker words are
  not judged this way.

A marker word leaves with ``rd_marker`` set. Its characters carry the raw
marker payloads.

lane_status counts, in the core domain: characters with an invalid header,
corrected blocks, uncorrectable blocks and overflows, and it keeps the peak
buffer occupancy (the synchronized write pointer less the read pointer).
Invalid headers are counted in every word that the core side reads, marker
words and check characters included. Counts saturate and clear at each status
snapshot.

Character stream
----------------

Merging lanes
~~~~~~~~~~~~~

Stream character ``i`` travels on lane ``i mod 4``. Within a lane, each block
carries 98 stream characters and two check characters, and the marker word
carries none. lane_merge reads the four lanes in step, one word from each, and
restores the order, so that one read of four words gives 16 consecutive stream
characters (character ``k`` of lane ``l`` is stream character ``4k + l`` of
the group). It drops marker words and check characters.

lane_merge passes a read as four slices, slice ``k`` being character ``k`` of
each lane, at most one slice a cycle. It skips every slice of four GAPs and
ends the read after its last slice that holds another character, so a read of
GAPs alone takes one cycle. It keeps up to three words of each lane, read or
requested, which lets it end a read every other cycle against the lanes' read
latency of four cycles.

lane_merge states:

==========  ==================================================================
state       behaviour
==========  ==================================================================
FLUSH       Reads and discards every released word of every lane. Held while
            any lane is in reset or unlocked.
ALIGN       Reads and discards words of each lane until a marker word is at
            its head. Then compares the four ``seq`` values. Equal values go
            to MERGE. Otherwise the lanes whose ``seq`` is behind (modulo 256,
            by less than 128) discard up to their next marker and the values
            are compared again. Until the first compare, the lanes whose head
            has been a marker word for 256 cycles while another lane's is not
            discard up to their next marker.
MERGE       Reads all four lanes in step. Every 101 words it checks that all
            four heads are marker words with equal ``seq``.
==========  ==================================================================

Two failed checks in a row, or a change of any lane's lock or reset, go to
FLUSH. Each entry into FLUSH restarts the output path (see Recovery).

lane_merge takes every word that leaves its lane with ``rd_marker`` set for a
marker word, whatever its payloads, so a missed marker passes its checks.

The wait in ALIGN tells lanes that resumed writing at different markers apart,
as they do after a core reset released between a marker's arrival on the
earliest and the latest lane. Lanes that resumed at the same marker show it at
their heads within 113 cycles of each other at 64 characters of skew, and lanes
a super-block apart at least 570 cycles apart. So wherever the reset is
released, the lanes that resumed a marker earlier drop that super-block after
256 cycles and all four meet at the next marker.

gap_filter and packet_parse
~~~~~~~~~~~~~~~~~~~~~~~~~~~

gap_filter removes the ``GAP`` characters that lane_merge passes and keeps the
order of the rest.
packet_parse reads the remaining characters:

- ``FS`` starts active line 0 of a new frame and ``LS`` the next active line.
  Exactly 7,200 data characters of video follow, and marked ones are written
  as video too. A control character among them ends the line short, which is
  an input error that restarts the output path. Lines after line 4,319 of a
  frame are not written.
- ``PK`` starts a packet outside video. The next data character is its header
  (``type`` in bits 15 to 8, ``length`` in bits 7 to 0), followed by
  ``length`` payload characters.
- Data characters outside a line or a packet are counted as stray and
  dropped.
- Any other control character ends a line or packet in progress and is
  otherwise ignored.

A packet's characters are its header and its payload. A packet with a marked
character among them is dropped and counted, whatever its type, and a mark on
its ``PK`` alone does not drop it. A packet that a control character ends
before its last payload character is dropped and counted, and the control
character then acts as usual. Packets of types other than ``8'h81`` are
skipped.

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

A vendor-specific packet has type ``8'h81``, a length of 1 to 8, and payload
character 0 equal to ``16'hB0F5``. Each further payload character is one
register write, ``address`` in bits 15 to 8 and ``value`` in bits 7 to 0.
Writes apply to the pending register set in the order that they arrive, so the
last write to an address wins. Unknown addresses are ignored. A vendor-specific
packet with another first character or a length outside 1 to 8 is dropped and
counted. The pending set is copied to the active set at every frame start. The
registers are listed in the interface notes.

Pixel unpacking and the line store
----------------------------------

A line's bit stream ``b[0..115199]`` is the video characters in order with
character ``k`` carrying ``b[16k]`` in payload bit 0 to ``b[16k+15]`` in bit
15. Pixel pair ``m`` is ``b[30m..30m+29]``: the even Y sample in the first ten
bits, the odd Y sample in the next ten, and the chroma sample (Cb on even
lines, Cr on odd lines) in the last ten, each with its least significant bit
first.

pixel_unpack packs 15 characters into each 240-bit line store word, so word
``q`` of a line holds ``b[240q..240q+239]`` in bits 0 to 239, pairs ``8q`` to
``8q+7``. It takes up to ``PIXELS_PER_CYCLE`` characters a cycle, and the
parameter is 2. A line is 480 words.

The line store holds 2,560 words in ten banks of 256 words. It is managed as
21 segments of 120 words (a quarter line). Word ``o`` of segment ``s`` has the
store address ``a = 120 s + o``, in bank ``a mod 10`` at bank address
``a div 10``. The writer takes the lowest-numbered free segment at the start of
each quarter line, writes it, and records it for the readers. The writer always
wins its bank, so it never waits. A quarter line that finds no free segment is
an overflow: the line is dropped and the output path restarts.

A segment returns to the free list once all four link readers have passed it.
The peak number of segments in use is reported.

Link readers
~~~~~~~~~~~~

Link ``l`` (0 to 3, links 1 to 4) carries the 3840 x 2160 2SI sub-image of
8K lines ``y`` with ``y mod 2 = l div 2`` and pixel pairs ``p`` with
``p mod 2 = l mod 2``. Each link splits it again into four 1920 x 1080
sub-images ``h`` (0 to 3). HD word ``w`` (0 to 959) of sub-image ``h`` on link
line ``j`` (the HD line) is the pair

- 8K line ``y = 4j + 2 (h div 2) + (l div 2)``,
- 8K pixels ``x = 8w + 4 (h mod 2) + 2 (l mod 2)`` and ``x + 1``.

It carries four samples: the two Y samples of the pair, and the Cb and Cr of
the pair's 2 x 2 chroma block. Cb comes from line ``2 (y div 2)`` and Cr from
line ``2 (y div 2) + 1``, at the same pixel pair. So every reader reads all
four lines ``4j`` to ``4j+3``. Its FIFO words go in the link's order: for each
HD word ``w``, sub-images 0 to 3.

A link FIFO word is 46 bits: Y of the even pixel in bits 9 to 0, Y of the odd
pixel in 19 to 10, Cb in 29 to 20, Cr in 39 to 30, and control bits 45 to 40.
Bit 40 is set on the first word of a link line (``w = 0``, ``h = 0``) and bit
41 on the first word of a frame (link line 0). Bits 45 to 42 are zero.

A reader reads a word only after the writer has written it. Since every
reader reads all four lines of a group, it takes a store word of the group
only once the writer has written that word in all four lines. It reads
nothing beyond the line that the writer is on, so a slow writer makes the
FIFO run empty, which the formatter reports.

Link format
-----------

Streams and words
~~~~~~~~~~~~~~~~~

Each link carries sixteen 10-bit streams, four per HD sub-image: stream
``4h`` carries the even Y samples of sub-image ``h``, ``4h+1`` the odd Y
samples, ``4h+2`` Cb and ``4h+3`` Cr. The link word in ``sdi_clk`` cycle ``k``
of a link line carries word ``w = k div 4`` of streams ``4h`` to ``4h+3`` with
``h = k mod 4``, stream ``4h`` in bits 9 to 0 and ``4h+3`` in bits 39 to 30. A
link line is 4,400 cycles and 1,100 words a stream, and a frame is 1,125
lines. Lines 42 to 1,121 are active and carry HD lines 0 to 1,079.

Words of one stream line:

========  ============================================================
words     content
========  ============================================================
0 to 3    EAV: ``3FF``, ``000``, ``000``, ``XYZ`` with ``H = 1``
4, 5      LN0, LN1
6, 7      CR0, CR1
8 to 135  horizontal blanking, or an ancillary packet
136-139   SAV: ``3FF``, ``000``, ``000``, ``XYZ`` with ``H = 0``
140-1099  active: 960 samples, or blanking on blanking lines
========  ============================================================

Blanking is ``040`` on Y streams and ``200`` on chroma streams.
``XYZ = {1, F, V, H, V^H, F^H, F^V, F^V^H, 0, 0}`` (bit 9 first) with
``F = 0``, ``V = 1`` on lines 1 to 41 and 1,122 to 1,125, and ``V = 0`` on
active lines. For line number ``L`` (1 to 1,125), LN0 is
``{~L[6], L[6:0], 2'b00}`` and LN1 is ``{4'b1000, L[10:7], 2'b00}``.

CRC
~~~

Each stream has its own CRC-18 with the polynomial ``x^18 + x^5 + x^4 + 1``,
processed bit 0 of each word first: for each bit ``d``, ``f = d ^ c[0]``,
``c = c >> 1``, and if ``f`` then ``c = c ^ 18'h23000``. The register is zero
at word 140 of every line and covers words 140 to 1,099 and then words 0 to 5
of the next line. CR0 is ``{~c[8], c[8:0]}`` and CR1 is ``{~c[17], c[17:9]}``.
The CRC covers the words before sync bits are inserted. When the raster is
aligned, and after ``sdi_rst_n``, every CRC register is set to the value that
words 140 to 1,099 of a blanking line give, so the CRCs of line 42 read as if
line 41 had been sent in full.

Ancillary packets
~~~~~~~~~~~~~~~~~

Ancillary packets go in stream 0 of each link, from word 8. A packet is
``000``, ``3FF``, ``3FF``, DID, SDID, DC, the user words and the checksum. An
8-bit value ``v`` is sent as ``{~p, p, v}`` where ``p`` is the parity of
``v``. The checksum is the sum of DID to the last user word, bits 8 to 0,
modulo 512, sent as ``{~s[8], s[8:0]}``.

- Payload ID, on every link, on the line set by register ``PID_LINE``: DID
  ``8'h41``, SDID ``8'h01``, DC 4, user words ``PID0`` to ``PID3`` with bits
  7 and 6 of the fourth replaced by the link number ``l``.
- Status, on link 0 only, on the line set by ``STATUS_LINE``: DID from
  ``STATUS_DID``, SDID from ``STATUS_SDID``, DC 37, user words as in the
  interface notes. Where both packets fall on one line, the status packet
  follows the payload ID at word 19.

Each formatter builds its packets from a copy of the active configuration and
the status snapshot that it takes at word 0 of every line. A configuration or
snapshot that reaches the SDI side within a line is used from the next line
on, so every packet is whole and comes from one configuration and one
snapshot.

Sync bits, scrambler and NRZI
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

All sixteen streams send their TRS words in the same words, so the
multiplexed link sends 160 ones and 320 zeros in a row at each TRS. To keep
transitions, the ``3FF`` and ``000`` words of EAV and SAV in streams 1 to 15
are sent as ``3FD`` and ``002``. Stream 0 keeps them exact, so a receiver finds
TRS on stream 0. The longest run of equal bits that TRS makes at the scrambler
input is then at most 20 bits.

The 40-bit word then passes the SDI scrambler ``x^9 + x^4 + 1`` and NRZI
``x + 1``, bit 0 first: ``s_k = d_k ^ s_(k-4) ^ s_(k-9)`` and
``n_k = s_k ^ n_(k-1)``. Both registers start at zero after ``sdi_rst_n``.

Output raster
~~~~~~~~~~~~~

The link raster runs freely at 1,125 x 4,400 cycles. It is aligned to the
input only at start-up and after a restart of the output path: 3,480
``sdi_clk`` cycles after the formatter sees a frame start that begins a new
output frame, all four links are set to line 42, cycle 0. The frame start
here is the core cycle in which the writer writes word 0 of line 0, or, after a
restart, the cycle in which the flush of the link FIFOs completes if that is
later. It is passed to the SDI domain by a toggle synchronizer, together with
a held bit that tells whether it begins a new output frame.

With that delay the active part of link line ``j`` begins about 2,800 core
cycles after the writer starts 8K line ``4j+3``, in the middle of the window
of 0 to 5,650 cycles. Earlier, the readers would pass the writer, and later,
the writer would find no free segment.

At every later frame start the formatter only checks the raster: 3,480 cycles
after it, the raster must be within 512 cycles of line 42, cycle 0. A raster
outside that is realigned and counted. The formatter takes no FIFO word until
its raster is aligned.

In the active part of an active line the formatter takes one FIFO word a cycle
and checks its control bits against its own position. An empty FIFO or a word
out of place sends blanking for that word, is counted as an underrun and
restarts the output path. The formatter then takes no more words until it is
aligned again.

Recovery
--------

The output path restarts on a core reset, an SDI reset, an entry of lane_merge
into FLUSH, a short line, a line store overflow, a FIFO underrun,
and a frame start that does not follow exactly 4,320 lines of the frame
before. A restart flushes both sides of the four link FIFOs,
returns all 21 segments to the free list, and puts the writer, the readers and
the formatters' alignment back to their start. The writer then waits for the
next ``FS``, except after an early frame start, where that ``FS`` is itself
line 0. The readers start at HD line 0 of the new frame, and the formatters
realign to it.

An entry of lane_merge into FLUSH also returns packet_parse to idle, so the
data characters of a line or packet that it cuts are counted as stray.

Resets
------

Each of the six resets is active low, asynchronous at the pin, and synchronized
into its domain by two flops. It also reaches every crossing that it touches,
synchronized into the other clock, where it holds both pointers and their
synchronizers at zero. A port takes transfers only when both sides are out of
reset.

================  =========================================================  ===========
reset             alone, it does                                             minimum low
================  =========================================================  ===========
``lane_rst_n_N``  Lane ``N``: aligner to SEARCH, buffer and correction       21 ns
                  queue empty on both sides, solver idle. lane_merge goes
                  to FLUSH, so the output path restarts.
``core_rst_n``    Every core register, the core sides of all crossings,      21 ns
                  and the lane and SDI sides of those crossings. Lane
                  aligners keep their lock. Lane writes resume at the next
                  marker word after the core side leaves reset.
``sdi_rst_n``     Formatters: raster to line 1, cycle 0, unaligned,          13 ns
                  scrambler and NRZI zero, and their copy of the
                  configuration and counts at reset values until the next
                  snapshot crosses. The SDI side of the link FIFOs and the
                  status handshake. The core restarts the output path.
================  =========================================================  ===========

Each minimum is three cycles of the slowest clock that the reset reaches and
three of the core clock, rounded up. All six may be asserted together.

Clock trees
-----------

The limits on clock insertion and skew are given in the implementation plan
(Bowral-FSC implementation plan, Clocks). Both are measured flat across the
hierarchy at the slow corner, from the top's clock port to each register clock
pin, and the partitions' registers count with the top's. Insertion counts every
sink of the tree. SRAM clock pins are clocked early on purpose, so they are
left out of the skew figure. Each is reported with its lead, the mean clock
arrival at the registers that drive its inputs less the arrival at its own
clock pin.

Status
------

status_report takes a snapshot of every count at each frame start and then
clears the counts. The snapshot, together with the active configuration,
crosses to the SDI domain by a request and acknowledge handshake, and link 0
sends it in the first status packet whose line starts after it has crossed.
The user words are listed in the interface notes. Among them is the largest
number of core cycles between the writes of the first and the last word of
one line (``line_cycles``), whose goal is at most 4,167.
