.. ============================================================================
.. interface.rst  Ports, words, registers and reset behaviour
.. ============================================================================

=====================================
Concentrator interface specification
=====================================

1 Overview
==========

The concentrator takes hit words from eight TDC ports, sorts the hits of each
triggered event by time and sends every event as one packet of 32-bit words
to the serializer. Trigger accepts and register writes arrive as link words.
A request/acknowledge port gives the slow-control system access to 32
configuration and status registers. This document gives everything that is
seen at the ports and registers. Internal structure is described in the
design specification (Concentrator design specification).

2 Ports
=======

2.1 Port list
-------------

The block has the ports below. Every input other than a clock or reset is
sampled on the rising edge of the clock given in the table, and every output
changes only after a rising edge of its clock.

=================  =====  =========  ========  ===========================================
Port               Dir    Width      Clock     Function
=================  =====  =========  ========  ===========================================
clk_core           in     1          none      core clock, 75 MHz
clk_bc             in     1          none      bunch clock, 40.08 MHz
clk_tx             in     1          none      serializer clock, 80.16 MHz, twice clk_bc
clk_cfg            in     1          none      slow-control clock, 10 MHz
rst_core_n         in     1          async     clk_core domain reset, active low
rst_bc_n           in     1          async     clk_bc domain reset, active low
rst_tx_n           in     1          async     clk_tx domain reset, active low
rst_cfg_n          in     1          async     clk_cfg domain reset, active low
tdc_data           in     256        clk_bc    TDC port k in bits 32k+31 to 32k
tdc_valid          in     8          clk_bc    bit k qualifies port k
link_data          in     32         clk_bc    link word
link_valid         in     1          clk_bc    qualifies link_data
tx_data            out    32         clk_tx    output word, 0 when tx_valid is low
tx_valid           out    1          clk_tx    qualifies tx_data
tx_suspend         in     1          clk_tx    serializer asks the block to stop
reg_req            in     1          clk_cfg   register request
reg_write          in     1          clk_cfg   1 for a write, 0 for a read
reg_addr           in     5          clk_cfg   register address
reg_wdata          in     32         clk_cfg   write data
reg_ack            out    1          clk_cfg   register acknowledge
reg_rdata          out    32         clk_cfg   read data
busy               out    1          clk_bc    asks the trigger system to hold accepts
scan_en            in     1          none      scan shift enable, 0 in functional mode
test_mode          in     1          none      holds every synchronized reset inactive, 0 in functional mode
scan_in            in     8          none      scan chain inputs
scan_out           out    8          none      scan chain outputs, 0 in functional mode
=================  =====  =========  ========  ===========================================

The four reset pins must be held high for the whole of scan shift (section
10).

2.2 Clocks
----------

The four clocks are asynchronous to each other, except that clk_tx is exactly
twice clk_bc and in phase with it at the pins. Every clock must run while any
reset is asserted.

3 TDC ports
===========

3.1 Words
---------

Each TDC port delivers one word in every clk_bc cycle in which its tdc_valid
bit is high. There is no back-pressure. Words of one port are in time order
within an event, and every event of a port ends with an end-of-event word.
The two word types are given below.

=====  ===============  ===================================================
Bits   Hit word         End-of-event word
=====  ===============  ===================================================
31     0                1
30:27  ignored          ignored
26:21  channel          ignored
20:8   time[20:8]       ignored
7:0    time[7:0]        event tag, bits 7:0 of the event ID
=====  ===============  ===================================================

The time is a 21-bit count that wraps. Time a precedes time b when
(b - a) mod 2^21 is below 2^20. The hits of one event on all ports, after the
port offsets are added, must lie less than 2^20 counts apart, otherwise their
order in the packet is undefined.

3.2 Capture and drops
---------------------

Each port has a crossing buffer into clk_core followed by a 256-word input
buffer. The crossing buffer has PORT_FIFO_DEPTH entries (design
specification, sections 1.2 and 1.3), 8 as delivered, and section 8 assumes
8. A hit word that finds the crossing buffer full, or
arrives while the hit path is held in reset by rst_core_n, is dropped and
counted in DROP_COUNTk. An end-of-event word is not dropped for a full
crossing buffer. It is held and written as soon as an entry is free, and hits
that arrive meanwhile are dropped. A further end-of-event word that arrives
while one is held is dropped, so the port stores nothing for that event and
closes its record as missing (section 5.1).

A hit that finds fewer than two free words in its input buffer is dropped and
counted in OVERFLOW_COUNT. An end-of-event word is stored whenever one word is
free. An end-of-event word that finds no free word waits in the crossing
buffer until one is free. The lost-hits flag of a port's end-of-event word is set when a hit of
that port was dropped after the previous end-of-event word arrived, whether
that word was stored or dropped. It appears in the trailer of the packet that
the stored event joins.

4 Link words
============

4.1 Commands
------------

A link word is taken in every clk_bc cycle in which link_valid is high. Bits
31 to 28 of a command word give its type as listed below. A register write
or burst command is followed by its data words, which are the next link words
with link_valid high, whatever their contents.

=======  ================  ===============================================================
31:28    Command           Fields
=======  ================  ===============================================================
0x1      register write    4:0 address. The next word is the data.
0x2      register burst    4:0 first address, 12:8 word count less one (1 to 32 words).
                           The next count words are written to successive addresses.
0x3      trigger accept    27:16 bunch ID, 15:0 event ID
other    none              the word is ignored
=======  ================  ===============================================================

Other bits of a command word are ignored. A burst word whose address would
pass register 31 is taken from the link and discarded, and nothing is
written for it. A write to a read-only or reserved address is ignored. A
command whose data words are cut off by rst_bc_n is abandoned, and the link
words after release are decoded as commands.

4.2 Trigger accepts
-------------------

Each trigger accept is stored as a trigger record in a 16-entry trigger
buffer. The record holds the event ID and bunch ID for the packet header. An
accept that finds the buffer full, or arrives while the hit path is held in
reset by rst_core_n, is lost. It is counted in TRIGGER_LOST and sets the
trigger-lost flag in the trailer of the next record that is stored. Records
and TDC data that are inside the hit path when its reset is asserted are
discarded without being counted. Accepts and TDC words of the first 3 clk_bc
cycles after rst_core_n falls are either discarded uncounted or lost and
counted, and later ones are lost and counted. Event IDs are expected to increase by one from
accept to accept, also across resets of the block. The event tag of a record
is bits 7 to 0 of its event ID. Up to eight records are taken out of the
trigger buffer for event building, no more than four of them ahead of any
port, so up to 24 accepts can be waiting.

5 Event building
================

5.1 Pairing of data and records
-------------------------------

Events are built in the order of the trigger records. For each record every
enabled port supplies the hits that precede its end-of-event word with that
record's tag. Tags are compared in modulo 256. A port's stored event with tag
t is older than record tag r when (r - t) mod 256 lies in 1 to 128, and newer
when (t - r) mod 256 lies in 1 to 127. For each record, each enabled port
acts as given below on the oldest event stored in its input buffer.

=====================================  ==========================================================
Port state                             Outcome
=====================================  ==========================================================
stored event with the record's tag     its hits are merged into the packet
stored event older than the record     discarded, UNMATCHED_COUNT + 1, next stored event is taken
stored event newer than the record     kept for a later record, port closes this event with
                                       the missing-port flag, MISSING_COUNT + 1
no complete event stored               port waits, with the timeout below
port disabled                          contributes no data and no flag. Its stored events that
                                       are not newer than the record are discarded uncounted
=====================================  ==========================================================

A port's event is stored once its end-of-event word is in the input buffer,
so the decision for a port is always made on a whole event. A record for
which every enabled port closes as missing or by timeout is sent as an empty
packet (hit count 0) with the missing-port flag. With every port disabled,
each record is sent as an empty packet with no flag. No event is built while
no record is waiting.

5.2 Timeout
-----------

Each port has its own timeout counter. It counts clk_core cycles while the
port is enabled, has no complete event stored, some other enabled port has
already decided on the same record (merged its data or closed it as
missing), and the event buffer is not stalling the merge. The counter
restarts at 0 for each record. When it reaches EVENT_TIMEOUT the port closes
the event with the missing-port flag and TIMEOUT_COUNT (not MISSING_COUNT) is
incremented. A record on which no enabled port has decided waits without a
timeout. The port's late data for that event is then
older than the next record and is discarded as unmatched. EVENT_TIMEOUT
equal to 0 disables the timeout.

5.3 Hit order and offsets
-------------------------

Port k's offset PORT_OFFSETk is added to each hit time modulo 2^21. Hits of
one event leave in time order by the rule of section 3.1. Hits with equal
times leave in the port order 0, 4, 1, 5, 2, 6, 3, 7.

5.4 Configuration changes
-------------------------

Every packet is built with one set of PORT_ENABLE and PORT_OFFSETk values for
all ports. A changed set takes effect from the first record that no port has
started when the set reaches the clk_core domain. STATUS bit 1 is high while
written values wait to be sent to clk_core, and while a set waits there
because the ports have not all taken the previous one. A set written while
records are already waiting can therefore keep STATUS bit 1 high until those
records are built. Once it reads 0 after a write,
every record whose trigger accept arrives later uses the new values, and a
record that arrived earlier uses either the old or the new set. EVENT_TIMEOUT
and BUFFER_THRESHOLD take effect as soon as they reach clk_core, even while
an earlier set of enables and offsets is still waiting for its record.

5.5 Event size
--------------

The event buffer holds 512 hits. Hits of an event beyond the first 512 in
time order are dropped, the truncated flag is set and TRUNCATED_COUNT is
incremented. A single port can contribute at most 255 hits to one event
(section 3.2).

5.6 Configuration transfer
--------------------------

A write to PORT_ENABLE, PORT_OFFSETk, EVENT_TIMEOUT or BUFFER_THRESHOLD
sends all of these registers to clk_core in one transfer. One transfer is in
progress at a time. A write made during a transfer is sent by the next one.
Each transfer carries every value written before it starts. The steps of a transfer are listed below, each counted in
rising edges of the clock named from the step above.

==================  ===========================================================
Step                Edge
==================  ===========================================================
start               clk_bc edge after the edge that applies the write (for a
                    link write, the second edge after the edge that samples
                    its data word), or the third clk_bc edge after the
                    previous transfer completes, whichever is later
set taken           third clk_core edge after the start
transfer complete   the edge that takes the set, or the fourth clk_core edge
                    after it for a set that has to wait for the ports (section
                    5.4) while no earlier set waits
next start          third clk_bc edge after the completion
==================  ===========================================================

EVENT_TIMEOUT and BUFFER_THRESHOLD are used from the edge that takes the set.
busy follows a new BUFFER_THRESHOLD on the third clk_bc edge after the
clk_core edge that follows the taking edge. The 4 clk_core cycles of a
waiting set are longer than two clk_bc periods, so that STATUS bit 1 already
shows the waiting set when the transfer completes and does not fall in
between. The counts hold where every synchronizer settles in its first stage,
as it does in simulation. A later settling adds one edge of the receiving
clock.

6 Output
========

6.1 Words
---------

Bits 31 and 30 of an output word give its type as listed below.

=====  =========  ============================================================================
31:30  Type       Fields
=====  =========  ============================================================================
00     hit        29:27 port, 26:21 channel, 20:0 time plus port offset modulo 2^21
01     header     29:28 0, 27:16 bunch ID, 15:0 event ID
10     trailer    29 lost hits, 28 missing port, 27 truncated, 26 trigger lost,
                  25:16 hit count (0 to 512), 15:0 CRC-16
11     orbit      29:24 0, 23:0 orbit number
=====  =========  ============================================================================

A packet is a header, the hits of the event and a trailer. Packets leave in
record order. An orbit word can appear between any two words of the stream,
also inside a packet, and is not part of any packet.

6.2 CRC
-------

The CRC-16 uses the polynomial x^16 + x^12 + x^5 + 1 (0x1021), starts at
0xFFFF, is neither reflected nor inverted, and covers the header and each hit
word of the packet in order, 32 bits each, most significant bit first. For the
bytes of the ASCII string 123456789 this gives 0x29B1.

6.3 Rate
--------

A packet with n hits, n = 0 included, takes n + 2 clk_core cycles to build,
so a 64-hit event leaves in 66 cycles when hits are waiting in the input
buffers. The output stream runs at clk_tx, which is faster than clk_core, so
packets follow each other with no gap other than that of the output crossing.
An orbit word takes one clk_tx cycle of the stream and can delay the words
after it by that cycle.

6.4 tx_suspend
--------------

tx_suspend is sampled on every rising edge of clk_tx. A word is driven with
tx_valid high after edge e only if tx_suspend was sampled low at edge e - 3.
So when tx_suspend is sampled high at edge n, the words driven after edges
n + 1 and n + 2 can still be valid, and tx_valid is low after edge n + 3 and
every later edge until tx_suspend is sampled low again. When it is sampled
low at edge m with words waiting, words are driven from edge m + 3 on. No
word is lost or repeated. The orbit word obeys tx_suspend like any other
word.

6.5 Orbit word
--------------

The bunch counter counts clk_bc cycles from 0 to ORBIT_LENGTH and then
restarts at 0, and the orbit number counts these restarts. On each restart an
orbit word carrying the new orbit number is sent once. If an orbit word is
still waiting when the next restart comes, it is replaced by the newer one.
After rst_bc_n the first orbit word carries orbit number 1. With tx_suspend
low it appears on tx_data ORBIT_LENGTH + 3.5 to ORBIT_LENGTH + 4.5 clk_bc
cycles after rst_bc_n rises, because the bunch counter leaves reset 2 clk_bc
edges after the pin and the word reaches tx_data 1.5 clk_bc cycles after the
restart edge. If ORBIT_LENGTH is written at or below the running count, the
counter restarts at the next clk_bc edge. An orbit word that is waiting
when rst_bc_n is asserted can still leave.

7 Registers
===========

7.1 Map
-------

The 32 registers are 32 bits wide. Read-write registers store only the bits
listed, and every other bit reads 0. Counters are 16 bits, saturate at
0xFFFF and are cleared only by reset (section 9.1 says which reset clears
which). The map is given below.

=======  ==================  ======  ==========  ===========================================
Address  Name                Access  Reset       Bits
=======  ==================  ======  ==========  ===========================================
0x00     PORT_ENABLE         RW      0x000000FF  7:0 port k enabled
0x01     EVENT_TIMEOUT       RW      0x00000400  15:0 timeout in clk_core cycles, 0 disables
0x02     BUFFER_THRESHOLD    RW      0x000000A0  8:0 input-buffer words for busy
0x03     TRIGGER_THRESHOLD   RW      0x0000000B  4:0 trigger-buffer entries for busy
0x04     ORBIT_LENGTH        RW      0x00000DEB  11:0 last bunch number of an orbit
0x05     SCRATCH             RW      0x00000000  31:0 no function
0x06     reserved            RO      0x00000000
0x07     reserved            RO      0x00000000
0x08+k   PORT_OFFSETk        RW      0x00000000  20:0 time offset of port k (k = 0 to 7)
0x10+k   DROP_COUNTk         RO      0x00000000  15:0 hits of port k dropped at capture
0x18     TRIGGER_LOST        RO      0x00000000  15:0 trigger accepts lost
0x19     MISSING_COUNT       RO      0x00000000  15:0 ports closed as missing
0x1A     TIMEOUT_COUNT       RO      0x00000000  15:0 ports closed by timeout
0x1B     UNMATCHED_COUNT     RO      0x00000000  15:0 port events discarded without a record
0x1C     TRUNCATED_COUNT     RO      0x00000000  15:0 events over 512 hits
0x1D     OVERFLOW_COUNT      RO      0x00000000  15:0 hits dropped at full input buffers
0x1E     STATUS              RO      none        0 busy, 1 configuration transfer waiting
0x1F     IDENT               RO      0x544F4643  31:0 block identifier
=======  ==================  ======  ==========  ===========================================

MISSING_COUNT to OVERFLOW_COUNT are counted in clk_core and copied to the
registers continuously. A read returns a copy that is at most 2 us old. These
five counters are cleared by rst_core_n as well as rst_bc_n. After any reset
of the clk_bc or clk_core side STATUS reads 0x3 until the first configuration
transfer is taken.

7.2 Register port handshake
---------------------------

The register port is a four-phase handshake in clk_cfg. The steps of one
access are listed below.

1. The host sets reg_addr, reg_write and reg_wdata and raises reg_req. These
   inputs stay stable while reg_req is high.
2. The block makes the access and raises reg_ack at most 8 clk_cfg cycles
   after the edge that samples reg_req high, or up to 33 clk_bc cycles later
   when link writes hold the register write path. For a read, reg_rdata is
   valid while reg_ack is high. A write leaves reg_rdata unchanged.
3. The host lowers reg_req after it sees reg_ack high.
4. The block lowers reg_ack 3 to 6 clk_cfg cycles after the edge that
   samples reg_req low. The host waits for
   reg_ack low before the next request.

A write is applied to the register before reg_ack rises.

7.3 Accesses that meet
----------------------

The registers have one write path in clk_bc. The outcomes of accesses that
meet on one register or on the write path are given below.

=================================================  ==============================================
Case                                               Outcome
=================================================  ==============================================
link write and port write in the same cycle        link write is applied, port write in the next
                                                   cycle without a link write, so the port value
                                                   stands
port write during a link burst                     applied in the first cycle after the burst's
                                                   writes or between them that has no link write,
                                                   at most 33 clk_bc cycles later
port read and a link write in one cycle            the read returns the value after that write
port read during a burst                           returns each register's value at the read
burst past register 31                             words for addresses above 31 are discarded
trigger accept into a full trigger buffer          lost and counted, flag in the next trailer
event over 512 hits                                first 512 hits kept, truncated flag
link write command followed by a trigger accept    the accept word is taken as the write's data
=================================================  ==============================================

A port request reaches clk_bc two to three clk_bc cycles after the edge that
samples it, so the host cannot choose the cycle. Seen from the ports, a port
write takes effect at some point between reg_req rising and reg_ack rising.
A link write to the same register that is applied before reg_req rises is
overwritten by the port write, one applied after reg_ack rises overwrites it,
and for one in between the order is free and either value can stand.

8 Busy
======

busy is an output register in clk_bc. It is high while any of the following
holds:

- rst_bc_n is asserted (busy resets to 1),
- the hit path is in reset, or the configuration transfer that follows its
  reset has not been taken,
- the word count of any input buffer is BUFFER_THRESHOLD or more while a
  trigger record is waiting to be built,
- the trigger buffer holds TRIGGER_THRESHOLD entries or more.

The input-buffer term counts only while a record waits, because stored data
without any record (left over from before a reset, or of a lost accept) is
discarded only when the next record arrives. busy rises within 2 clk_bc
cycles of the accept word that reaches the trigger threshold, and within
3 clk_core and 4 clk_bc cycles of an input buffer reaching its threshold.

The default thresholds assume that the trigger system stops accepts within
2 clk_bc cycles of busy. The trigger threshold of 11 leaves 5 entries, for
the 2 cycles of the busy path, the 2 cycles of reaction and one spare. The
buffer threshold of 160 leaves 96 words per port. The crossing buffer holds
8 of them and the capture registers 3. The busy path and the reaction last
at most 3 x 13.333 + 6 x 24.95 = 190 ns, or 8 words at one word per clk_bc
cycle. That leaves 77 words for events already accepted.

9 Resets
========

9.1 Single resets
-----------------

Each reset pin is asserted asynchronously. A domain that the pin belongs to
is cleared at once. Every other domain that must be cleared sees the
assertion and the release through two registers of its own clock, so logic
that keeps running never sees an asynchronous change. The effect of each
reset alone is given below.

==========  ========================================  ===============================  ==========================================
Reset       Cleared                                   Kept                             Seen at the ports while asserted
==========  ========================================  ===============================  ==========================================
rst_bc_n    command decoder, registers (to reset      transmitter                      busy high, link and TDC words ignored,
            values), counters, bunch counter,                                          reg_ack low, tx_valid low once the output
            register port handshake, hit path,                                         buffer is cleared, apart from an orbit
            output buffer                                                              word that was waiting (section 6.5)
rst_core_n  hit path, configuration copy in           registers, DROP_COUNTk,          busy high, TDC words dropped and counted,
            clk_core, output buffer, counters         TRIGGER_LOST, bunch counter,     trigger accepts lost and counted, no
            0x19 to 0x1D                              transmitter, register port       packet word once the output buffer is
                                                                                       cleared, orbit words go on
rst_tx_n    transmitter, output buffer                the rest. Packets with a word    tx_valid low, tx_data 0
                                                      in the output buffer or the
                                                      framer are discarded
rst_cfg_n   register port handshake                   registers                        reg_ack low, a request waits
==========  ========================================  ===============================  ==========================================

The hit path contains the TDC capture, the crossing and input buffers, the
trigger buffer, the merge, the event buffer and the framer. A domain that
takes another domain's reset sees it asserted within 3 rising edges of its
own clock, so the port behaviour of the table starts that much after the
pin falls. Words that are in the output pipeline of the transmitter when the
output buffer is cleared can still leave (at most two), but no word from
before the reset leaves after them. Under rst_tx_n the packet at the output
can end without its trailer. A register request that is in progress when
rst_bc_n or rst_cfg_n is asserted is made again after release if reg_req is
still high.

9.2 After release
-----------------

A domain leaves reset within 3 rising edges of its clock after its own reset
pin rises, and within 4 after any other reset pin that it takes rises. A word
or request that arrives before then is treated as during reset, so a word in
the first cycle after release is always treated so, and one in the fifth
cycle or later is always taken. After the hit
path leaves reset the first packet is that of the first trigger accept
taken after the reset. TDC data of earlier events is discarded as unmatched.
After every reset of either the clk_bc or the clk_core side, the register
values are copied to clk_core again before any event is built, and busy stays
high until that copy is taken.

9.3 Minimum length
------------------

A reset pin must stay low for 4 periods of the slowest clock that takes it.
The lengths are given below.

==========  =============================  ==============
Reset       Domains that take it           Minimum length
==========  =============================  ==============
rst_bc_n    clk_bc, clk_core, clk_tx,      400 ns
            clk_cfg
rst_core_n  clk_core, clk_bc, clk_tx       100 ns
rst_tx_n    clk_tx, clk_core               54 ns
rst_cfg_n   clk_cfg, clk_bc                400 ns
==========  =============================  ==============

10 Test mode
============

In functional mode scan_en and test_mode are 0 and scan_out is 0. With
test_mode at 1 every synchronized reset is held inactive. With scan_en at 1
every register shifts from scan_in to scan_out along eight chains, and the
clock gates are open. The four reset pins must be held high for the whole of
shift, because each pin still clears the two registers of its own reset
synchronizers at once, and those 16 registers are in the chains.
