.. ============================================================================
.. spec.rst  Architecture, clocking, floorplan and power of the block
.. ============================================================================

=====================================
Concentrator design specification
=====================================

1 Design
========

The concentrator collects hit words from the eight TDC macros of the
front-end readout chip, sorts the hits of each triggered event by time and
sends the event to the serializer as one packet. It is a single flat block in
sky130hd with ten SRAM macros, built with OpenROAD-flow-scripts and the
project's Tcl hooks. The RTL top module, the flow design and the sign-off
configuration are all named concentrator. Ports, words, registers and reset
behaviour are given in the Concentrator interface specification, which this
document cites by section and does not repeat.

The block is not partitioned. At the planned size one flat run is expected
to take about two hours on eight threads, and a flat block needs no boundary
budgets, no abstract clock latency and no split of the IR-drop limit.

1.1 Data flow
-------------

Each TDC word is registered at the north edge in clk_bc by its port_capture,
crosses into clk_core through the port FIFO and is written into the port's
256x32 input buffer. The input buffer keeps a list of the complete events it
holds and reads them out in the order of the trigger records that the
event_sequencer presents. A word read from the buffer passes a time_offset
stage, which adds the port offset, and waits in the port's hit_queue. Seven
merge nodes in three levels merge the eight streams by hit time, and the
event_buffer writes the sorted event into one of two 512x32 banks. The framer
reads the other bank and sends the header, the hits and the trailer through
the output FIFO into clk_tx, where the transmitter drives tx_data on the east
edge.

Link words enter on the east edge in clk_bc. The command_receiver decodes
them into register writes, register bursts and trigger accepts. Each accept
becomes a trigger record, which crosses into clk_core through the trigger FIFO
and gives the event_sequencer the order of events and the IDs for the header.
The 32 registers of config_registers have one write path in clk_bc, used by
the link and by the register_port, which brings requests over from clk_cfg.
The values used in clk_core reach that domain through config_shadow. The
bunch_counter counts the orbit in clk_bc for the orbit word, and the
busy_monitor drives busy from the input-buffer levels and the trigger FIFO
level.

1.2 Units
---------

Each unit below is one module. The merge clock is the gated clock of the
merge unit (section 5.3).

.. list-table::
   :header-rows: 1
   :widths: 20 16 8 56

   * - Unit (module)
     - Clock
     - Instances
     - Function
   * - port_capture
     - clk_bc
     - 8
     - Registers tdc_data and tdc_valid at the pins and writes the port FIFO.
       Drops and counts hits that find the FIFO full or the hit path in
       reset, and holds an end-of-event word until the FIFO has room.
   * - crossing_fifo
     - two
     - 10
     - Gray-pointer FIFO with the depth as a parameter. Eight port FIFOs
       (32 bits, PORT_FIFO_DEPTH entries), the trigger FIFO (29 bits, 16
       entries) and the output FIFO (32 bits, 16 entries).
   * - input_buffer
     - clk_core, gated
     - 8
     - Writes its SRAM and its event list, pairs stored events with trigger
       records, reads against credits and times out a silent port.
   * - event_sequencer
     - clk_core
     - 1
     - Reads trigger records into an eight-entry record table, gives each leaf
       its current record, keeps the started flags, the configuration epochs
       and the missing, timeout, unmatched and overflow counters.
   * - time_offset
     - merge clock
     - 8
     - Adds the port offset modulo 2^21 and inserts the port number, one
       register stage.
   * - hit_queue
     - merge clock
     - 8
     - Eight-entry queue, the storage behind the read credits.
   * - merge_node
     - merge clock
     - 7
     - Two-input merge by hit time with a two-entry queue on each input and
       a registered output. Three levels of 4, 2 and 1 nodes.
   * - event_buffer
     - clk_core
     - 1
     - Writes the two banks in turn, counts hits, truncates at 512 hits and
       retires each record.
   * - framer
     - clk_core, gated
     - 1
     - Header, hits and trailer with hit count and CRC-16, one word per
       cycle.
   * - transmitter
     - clk_tx
     - 1
     - Reads the output FIFO, obeys tx_suspend and inserts the orbit word.
   * - command_receiver
     - clk_bc
     - 1
     - Decodes link words into register writes, bursts and trigger records.
   * - config_registers
     - clk_bc
     - 1
     - 32 registers of 32 bits with one write path.
   * - register_port
     - clk_cfg, clk_bc
     - 1
     - Four-phase request and acknowledge handshake into clk_bc.
   * - config_shadow
     - clk_bc, clk_core
     - 1
     - Snapshot and clk_core copy of the registers used in clk_core, and the
       return of the clk_core status counters.
   * - bunch_counter
     - clk_bc
     - 1
     - Bunch counter, orbit marker and orbit number.
   * - busy_monitor
     - clk_core, clk_bc
     - 1
     - Compares the input-buffer and trigger FIFO levels with their
       thresholds and drives busy.
   * - wrappers
     -
     -
     - sram_256x32 (8), sram_512x32 (2), clock_gate (10), synchronizer, and
       reset_sync (one for each reset group of section 7.1).

1.3 Size
--------

The planned size is 33,000 cells. The specification's cell limit of 66,000 is
a ceiling at twice that size, because synthesis settings alone can move the
count by about half. The first synthesis of the full RTL counted the logic
cells (buffers and ties aside) at each port FIFO depth that the requirements
accept, as given below.

===============  ===========  ==================
PORT_FIFO_DEPTH  Logic cells  Cell area (um2)
===============  ===========  ==================
8                43,815       510,888
16               51,122       591,860
32               65,110       751,257
===============  ===========  ==================

PORT_FIFO_DEPTH is 8, the depth whose count lies nearest the planned size.
The measured 43,815 cells exceed the planned 33,000 mainly because each
input buffer holds an event list and a timeout, and the event_sequencer was
added (about 17,000 cells together), and stay well inside the ceiling. The
busy threshold derivation of the interface specification (section 8) uses
this depth. The depth does not affect throughput.

2 Event building
================

2.1 Stored events and records
-----------------------------

Each port aligns itself with the trigger records at its leaf, so a fault on
one port affects only that port. The writer of an input buffer moves words
from the port FIFO into the SRAM. When it stores an end-of-event word, it
pushes the end address, the tag and the lost flag of the event into the event
list, which holds 20 entries in flops. That is one for each record that can
wait for the port, the 16 that the trigger FIFO holds and the four that may
lie ahead of the port in the record table, so the list is never full while
busy is obeyed. An event can be decided only once its last word is stored.
The writer stalls on an end-of-event word while the event list is full.

The event_sequencer reads trigger records from the trigger FIFO into a record
table of eight entries and gives each leaf its current record and tag. The
leaf compares the tag of the oldest complete stored event with the tag of its
record and acts as the interface specification gives (section 5.1). A
matching event is read against credits, its hits first and its end-of-event
word last. An older event is skipped by moving the read pointer past its end.
For a newer event, a disabled port or a timeout, the leaf injects an
end-of-event word with the record's tag, and that word takes a credit like a
read. The record retires from the table when the event_buffer accepts the
end-of-event word from the root, about 12 clk_core cycles after it enters.
Eight entries keep enough records in flight for packets of 0 and 1 hits to
follow each other at n + 2 cycles. A record is read into the table only while
every leaf has fewer than four records ahead of it, which bounds the events
that its event list must hold. A leaf
begins a record with its first action on it, a read, an injected word or a
discard, and a configuration set applied later leaves that record with the set
it began with (interface specification, section 5.4). No leaf begins a record before the first
configuration set after reset has been loaded (section 2.4).

port_capture does not drop an end-of-event word for a full FIFO. It holds one
such word, writes it when an entry frees and drops hits meanwhile. The tag of
each event therefore reaches the leaf, and a full FIFO costs hits of that
port only.

2.2 Words in the merge tree
---------------------------

Inside the merge tree a hit carries its port number and its time with the
offset added, and an end-of-event word carries two flags. Both formats are
given below, from bit 31 down.

================  ====================================================================
Word              Fields
================  ====================================================================
hit               0, 0, port[2:0], channel[5:0], time plus offset[20:0]
end-of-event      1, lost, missing, 21 zero bits, tag[7:0]
================  ====================================================================

The hit word is the output hit word of the interface specification (section
6.1). The lost flag marks hits of the port dropped since its previous
end-of-event word, and the missing flag marks a port that closed the record
without data. A merge node that joins two end-of-event words ORs their flags
and passes the tag of input a.

2.3 Timeouts
------------

Each leaf has a timeout counter, which follows the rule of the interface
specification (section 5.2). The event_sequencer keeps a started flag for
each record in the table, set when the first leaf begins the record. The
timer of a leaf counts while its port is enabled, no complete event is
stored, the started flag of its record is set and the event_buffer is not
stalling the merge. The stall (merge_stall) is a root word that waits for a
free bank. Ports therefore do not time out while tx_suspend holds the output,
and a dead TDC holds the tree for at most EVENT_TIMEOUT cycles.

2.4 Configuration epochs
------------------------

Port enables and offsets change only between records. When config_shadow
loads a new set into clk_core (cfg_update), the event_sequencer chooses the
apply record, which is the first record that no leaf has begun. Each leaf
takes the new enable and offset just before it begins that record. While
some leaves have taken the set and others have not, cfg_accept is low and
config_shadow holds the next set back. The offset in force travels with each
read down the pipeline (out_offset), so a change at an event boundary cannot
reach words of the previous event that are still in flight. EVENT_TIMEOUT
and BUFFER_THRESHOLD are used as soon as they arrive.

3 Pipeline and throughput
=========================

3.1 Read loop and credits
-------------------------

The read data of an SRAM cannot be held, because the kit model drives dout1
unknown after each rising edge. A leaf therefore starts a read only against a
credit, one for each of the eight hit_queue entries, and a word once read is
not stalled on its way to the queue. The stages of a read are listed below.

=====  ==================================================================
Edge   Stage
=====  ==================================================================
E0     the leaf registers the SRAM address and takes one credit
E1     the wrapper registers dout1 (read_data)
E2     time_offset registers the word with the offset added
E3     the word is written into the hit_queue
=====  ==================================================================

A credit returns when its word leaves the hit_queue. The loop from a pop to
the next word at the head of the queue takes about five cycles: three from E0
to E3, one at the head of the queue and one to return the credit. Five
credits would just sustain one word per cycle from one port, and the eight
credits leave three entries of margin on that loop. Because reads are started
only against credits, the hit_queue cannot overflow although time_offset has
no back-pressure. A port that supplies every hit of an event for many cycles
in a row still runs at one word per cycle.

3.2 Merge loop
--------------

Each merge node compares the heads of its two input queues by modular time
(interface specification, section 3.1), pops the earlier word into its output
register and accepts a new word on the popped input in the same cycle. Input
a wins ties. A node moves a word only when both heads are present, sends a
hit ahead of an end-of-event word, and joins two end-of-event words into one.
This compare-and-pop loop is the only one-cycle loop of the data path. It is
registered at the queue heads and at the node output, and it must close in
one clk_core cycle at the slow corner. The two-entry input queues have a
registered ready and sustain one word per cycle from one side.

Level-1 node j merges ports j (input a) and j + 4 (input b). Level-2 node 0
merges level-1 nodes 0 and 1, level-2 node 1 merges nodes 2 and 3, and the
root merges the two level-2 nodes. With input a winning ties, this gives the
order of equal times in the interface specification (section 5.3).

3.3 Event rate
--------------

The event_buffer writes event n into bank n mod 2 while the framer reads event
n - 1 from the other bank. A 64-hit event takes 65 cycles to write (64 hits
and the end-of-event word) and 66 cycles to send (header, 64 hits and
trailer), so the framer sets the rate at the 66 cycles of the interface
specification (section 6.3). The framer addresses the bank one cycle ahead,
and the SRAM read latency costs no cycles. The output FIFO is filled at
75 MHz at most and drained at 80.16 MHz, which keeps it empty in steady state
unless tx_suspend is high.

3.4 Throughput measurement
--------------------------

The workload run of the testbench measures the rate at the output port. It
prints ``FIGURE event_cycles N.NN``, the clk_core cycles from the header of
one event to the header of the event 64 later, divided by 64 and given with
two decimals. The workload mixes uniformly spread hits, runs of eight hits
from one port, events with all hits on two ports and events with all hits on
one port.

The output crossing can move each header by up to two clk_tx periods. Over 64
events this gives a resolution of (2 x 12.475 ns) / (64 x 13.333 ns) = 0.029
cycles, taken as 0.03 cycles. The specification's goal for bench_event_cycles
is therefore at most 66.03 cycles.

4 Memories
==========

Each memory is a kit macro behind a wrapper, in which port 0 writes and port
1 reads. The macros are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 30 32 6 12 10

   * - Use
     - Instance
     - Macro
     - Count
     - Size (um)
     - Area each (um2)
   * - input buffers
     - u_input_buffer_<k>/u_memory/u_macro
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - 8
     - 479.78 x 397.50
     - 190,713
   * - event banks
     - u_event_buffer/u_bank_<b>/u_macro
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - 2
     - 683.10 x 416.54
     - 284,538

The ten macros cover 2,094,777 um2, of which the input buffers take
1,525,700 um2 and the banks 569,077 um2. The specification's goal holds
macro_area_um2 at 2,094,000 um2 or more.

Read data leaves a macro after the falling edge. Each wrapper registers dout1
at the next rising edge of its read clock with no logic in between, and loads
only after a read, so the read path has half a clk_core cycle (6.67 ns). The
banks are written on clk_core by the event_buffer and read on the gated clock
of the framer, and sram_512x32 has separate write and read clocks for this.

The SRAM Liberty files are typical only and are used at the slow and fast
corners as well. Every timing figure on an SRAM path is therefore an estimate
and is marked as one.

5 Clocking
==========

5.1 Clocks
----------

The SDC name of each clock is the name of its pin. The clocks and their
setup uncertainties are listed below.

========  =========  ===========  ===========  =================================================
Clock     Frequency  Period (ns)  Setup (ns)   Registers
========  =========  ===========  ===========  =================================================
clk_core  75 MHz     13.333       0.400        port and trigger FIFO read sides, input buffers,
                                               sequencer, merge, event buffer, framer, output
                                               FIFO write side, shadows
clk_bc    40.08 MHz  24.950       0.749        port capture, FIFO write sides, command receiver,
                                               registers, bunch counter, busy
clk_tx    80.16 MHz  12.475       0.375        transmitter, output FIFO read side
clk_cfg   10 MHz     100.000      3.000        register port front end
clk_scan  20 MHz     50.000       1.500        all registers, in shift mode only, on all four
                                               clock pins
========  =========  ===========  ===========  =================================================

Setup uncertainty is 3% of each period, rounded to the picosecond, and hold
uncertainty is 0.05 ns in both modes. clk_tx is twice clk_bc and in phase with
it at the pins, so paths from clk_bc to clk_tx are timed. All other pairs are
asynchronous (section 6). Timing is signed off at ss_100C_1v60 and
ff_n40C_1v95 with extracted parasitics and a 5% derate, and hold is also
checked at tt_025C_1v80 (section 11).

5.2 Port budgets
----------------

Each port budget is the part of its clock period that the chip outside the
block takes. It is counted from the mean clock arrival at the block's
registers of that clock, and the internal margin is the period less the
budget and the setup uncertainty. The budgets and margins are listed below.

===============================================  ========  =========  ===========  ===========
Ports                                            Clock     Direction  Budget (ns)  Margin (ns)
===============================================  ========  =========  ===========  ===========
tdc_data, tdc_valid                              clk_bc    in         12.5         11.70
link_data, link_valid                            clk_bc    in         10.0         14.20
busy                                             clk_bc    out        11.2         13.00
tx_data, tx_valid                                clk_tx    out        5.0          7.10
tx_suspend                                       clk_tx    in         6.2          5.90
reg_req, reg_write, reg_addr, reg_wdata          clk_cfg   in         50.0         47.00
reg_ack, reg_rdata                               clk_cfg   out        50.0         47.00
===============================================  ========  =========  ===========  ===========

For tdc_data, for example, 24.950 - 12.5 - 0.749 = 11.70 ns remain for the
path from the pin to its capture register. The minimum input and output
delay is 0 ns. The drive and load that the budgets assume are given in the
Concentrator integration notes (section 5).

5.3 Clock gates
---------------

Each clock gate is a clock_gate wrapper around sky130_fd_sc_hd__sdlclkp_4,
with its test enable driven by scan_en. The gates are listed below.

=========================  ===============================  ==================================
Instance                   Clocks                           Enable
=========================  ===============================  ==================================
u_gate_input_buffer_<k>    input buffer k and its SRAM      clock_request of the buffer
u_gate_merge               time_offset, hit_queue and       merge_enable, a clk_core register
                           merge_node instances             loaded from the units' active
                                                            outputs, the buffers'
                                                            merge_request and the stall term
u_gate_framer              framer and the bank read ports   clock_request of the framer
=========================  ===============================  ==================================

Every enable must be exact or conservative. A unit must not miss an edge
that it needs, including the edges of its counters and of the timeout timer.
The enables of the input-buffer and framer gates are combinational. The
port FIFO enters the input-buffer enable through its synchronized empty flag
alone and not through its read strobe, which also depends on the word under
the read pointer; the clk_bc side may write that word while the FIFO is
empty, so no bit of the crossing's data reaches a gate latch. The
event_buffer and the event_sequencer run on the ungated clk_core.

A conservative enable must still fall when its unit has nothing to do. An
input buffer is idle when its port FIFO is empty, no trigger record is
presented to it, its output pipeline is empty and every credit it has given
out has come back. The enable of an idle input buffer must be low, apart from
the one edge after its last store or read that brings its level up to date.
An event stored without its accept does not keep the buffer awake. Seen from
the pins, every input-buffer gate must therefore stay closed in the two cases
below:

- while the hit path is held in reset, from the third clk_core edge after
  rst_core_n or rst_bc_n falls until both pins are high again,
- once the packet of every accepted event has been sent and no TDC word has
  arrived for 1 us, until the next TDC word or trigger accept.

The layout flow splits the merge gate into copies among their registers
across the die (section 5.5), and each copy checks its enable against its
own early clock. The merge gate is therefore driven from merge_enable, a
register on the ungated clk_core in the reset group of the hit path,
clk_core side (section 7.1), cleared by reset. At each edge it is loaded
with the OR of the active outputs of the time_offset, hit_queue and
merge_node instances, the merge_request of the eight input buffers, and the
stall term, which is merge_stall ANDed with the OR of the two bank_release
bits. Each GATE pin is then driven by the register alone.

The registered enable is conservative for the following reason. An active
output is low only when no register of its unit would take a value that is
used later. If some term was high in cycle t - 1, the gate is open at edge t.
If none was, no merge register changed at edge t - 1, and an active output
can rise in cycle t only through an input of the merge tree. The output valid
of an input buffer is the read_pending or inject_pending of the cycle
before, and both are part of merge_request. The ready of the event_buffer
equals the inverse of the full flag of its write bank, so during a stall it
rises only after an edge at which the framer releases that bank, which the
stall term covers. The enable thus costs one edge after each burst of
activity, at which no register takes a value that is used.

A simulation assertion in the top level checks, at every clk_core edge after
the first reset with scan_en low, that no active output is high while
merge_enable is low. All eight bench runs pass it, and it fails when
merge_request or the stall term is left out of the enable.

The clock-gate testbench (top module concentrator_gate_tb) checks the two
cases above. It binds a counter of gated rising edges into every
sky130_fd_sc_hd__sdlclkp_4, so it needs no hierarchical name and also runs on
the flattened RTL of the mutant runs, but not on netlists. It watches three
reset windows (power-on, rst_core_n and rst_bc_n at their minimum lengths) and
idle windows of 200 clk_core cycles after traffic, with an event stored on
every port without its accept, and at the end of the run. It also requires
each input-buffer gate to open during traffic, so that a gate with no counter
cannot pass.

5.4 Clock trees
---------------

The insertion delay of each functional tree must be at most 3.5 ns and its
skew at most 0.6 ns at every corner, over all register and SRAM clock pins of
the domain, and the slew at every register clock pin must be at most 150 ps
at tt_025C_1v80. These limits let the chip match the block to the TDC macros
and the serializer, which sit on the same chip trees. The clock pins lie
within 150 um of the south-west corner, and the farthest clocked sink lies
4.1 mm (Manhattan) from its pin (section 9.4). With the 5% late derate,
3.5 ns leaves 3.33 ns of nominal delay at ss_100C_1v60.

The output slew of a clock buffer at ss_100C_1v60 is about 1.5 times that at
tt_025C_1v80, so the nets of the levels below the ribs (node, tap, gate
copy, pad and leaf nets) are held to 0.22 ns at ss, which keeps the clock
pins within their 150 ps at tt. The trunks (pin, spine, passage, branch and
rib nets) may reach 0.65 ns at ss. That is the clock-path limit of both
SDCs (set_max_transition -clock_path), which binds every pin of a clock, so
make check-clocks holds the levels to their own limit. OpenSTA, in the flow
and in sign-off, gives each of several paralleled buffers on one net the
whole load of that net, so paralleling does not lower a stage's delay or
slew as timed. Each driver of the levels is therefore one strong stage, a
clkinv_16, behind a clkinv_4 that restores the polarity, and the distance
is driven by single clkinv_16 stages with the polarity set once at each rib.
The kit's figures at ss_100C_1v60, for an input slew of 0.15 to 0.2 ns, are given below.

==============  ==========  =======================  =======================
Cell            Input (pF)  Delay, slew at 0.10 pF   Delay, slew at 0.20 pF
==============  ==========  =======================  =======================
clkbuf_16       0.0075      0.35 ns, 0.18 ns         0.46 ns, 0.32 ns
clkinv_16       0.0383      0.17 ns, 0.12 ns         0.23 ns, 0.21 ns
clkinv_8        0.0204      0.24 ns, 0.19 ns         0.35 ns, 0.34 ns
clkinv_4        0.0103      0.33 ns, 0.31 ns         0.53 ns, 0.60 ns
sdlclkp_4       0.0040      0.65 ns, 0.47 ns         0.96 ns, 0.91 ns
==============  ==========  =======================  =======================

A clkinv_16 reaches 0.22 ns into about 0.2 pF, which is 800 um of met3 or
met4 at the 0.19 fF/um of the sign-off extraction with a free track on each
side, with up to four inputs hung on it. A pair then costs about 0.40 ns a
stage, or 0.5 ns per mm, and the wire adds under 0.02 ns at 0.232 ohm/um.
The extraction rules hold one width per layer, so a wider trunk wire is not
seen by sign-off. Spacing is, and the trunk nets get twice the minimum
spacing on met3 and met4.

A sdlclkp_4 reaches 0.22 ns into only 0.04 pF, so a clock gate drives at most
two leaves within 60 um, and a gate whose registers spread wider is copied.
A clkbuf_16 leaf reaches 150 ps at tt_025C_1v80 into about 0.13 pF, so a leaf
takes at most 16 registers within 80 um of half perimeter.

Release 1.0 held every clock path to 0.22 ns and drove every stage with a
pair. The budget of its farthest sink at ss_100C_1v60 is given below, in
nominal delay, for a sink at the north edge about 4 mm from its pin. The
stage figures are those of that tree at ss (run 11, estimated parasitics).
The distance is covered by the spine and the branch, and the fan-out from
one pin to about 1,750 leaves by the levels below them, each held to
0.2 pF.

==  ==========================================  ===========  ==========  ========
#   Element                                     Reach (um)   Delay (ns)  Sum (ns)
==  ==========================================  ===========  ==========  ========
1   pin drive, buf_4 of the SDC                 0            0.12        0.12
2   pin driver and one spine repeater           1,600        0.79        0.91
3   channel driver                              0            0.33        1.24
4   branch driver and two repeaters             2,000        1.25        2.49
5   rib, up to four nodes                       650          0.37        2.86
6   node, up to eight taps or gates             250          0.34        3.20
7   tap or clock gate, into up to six leaves    250          0.31        3.51
8   leaf, up to 16 registers                    80           0.28        3.79
==  ==========================================  ===========  ==========  ========

At the slew limit the farthest sink therefore takes about 3.8 ns of nominal
delay at ss, 4.0 ns with the derate, and the 3.5 ns limit is met at tt and
ff but not at ss. The levels that every sink passes (rows 1, 3 and 5 to 8,
with the pin driver) take about 2.1 ns, which leaves 1.2 ns, or three
stages of 800 um, so the 3.33 ns would hold only for sinks within about
3.2 mm of their pin. The binding element is the driver load that the slew
limit allows, which caps each stage at about 800 um and each level at a
fan-out of four to eight. This miss stands as an open item with its figures
(section 11).

Most of that delay is in the small inverters of the pairs, which restore
the polarity at every stage. The planned distribution therefore drives
distance with single clkinv_16 stages, each split so that it carries at
most 0.55 pF and its far end stays within 0.65 ns at ss (the trunk limit),
while node, tap and gate-copy nets stay within 0.22 ns. It keeps the
grouping of section 5.5, hangs the branch drivers on the spine where a
column has no more than eight branches (the central channel keeps its
passage drivers for the 28 branches of clk_core), and sets the polarity of
each rib at its rib and node drivers. The budget also left out one fan-out
level where that is faster (a rib of gated nodes driving the gate copies
itself, or a node the leaves of its taps), but the builder keeps every
level, and it fills each stage to 0.55 pF in turn where the budget split a
run evenly. The built tree is therefore judged on its own extracted
figures (make check-clocks), not by the budget. The budget was made over every
balance point of the built tree (make clock-budget, run 24), from the
kit's ss tables and the wire capacitance of the routed tree (0.178 fF/um on
met3, 0.180 on met4, 0.197 on the level nets), before run 11's ratio of
measured to modelled delay (2.04 / 1.92). The latest point of clk_core, a
gate copy of input buffer 1 between rows A and B, is given below.

==  ==========================================  ===========  ==========  ========
#   Element                                     Reach (um)   Delay (ns)  Sum (ns)
==  ==========================================  ===========  ==========  ========
1   pin drive, buf_4 of the SDC                 0            0.09        0.09
2   pin driver, clkinv_8                        0            0.14        0.23
3   spine, one clkinv_16 stage                  1,130        0.35        0.58
4   passage driver, clkinv_4 and clkinv_16      50           0.47        1.05
5   branch driver, clkinv_4                     0            0.19        1.24
6   branch, one clkinv_16 stage                 1,380        0.44        1.68
7   rib, clkinv_16 into four nodes              290          0.43        2.11
8   node, clkinv_16 into eight gate copies      70           0.24        2.35
9   gate copy, into two leaves                  35           0.41        2.76
10  leaf, 16 registers                          35           0.31        3.07
==  ==========================================  ===========  ==========  ========

With run 11's ratio this is 3.26 ns nominal, 3.42 ns with the derate, and
clk_bc's latest point takes 3.27 ns nominal, so the budget closes with
0.06 to 0.08 ns to spare. The distance costs 0.34 ns per mm in single
stages against about 0.5 ns in pairs. With the wire values of the
extraction rules alone (0.193, 0.230 and 0.224 fF/um) the best combination
leaves clk_core at 3.42 ns nominal, so the margin rests on the measured
wires and the tree must be judged as built.

The tree builder would put the SRAM clock pins on a separate macro tree deep
in the clock network, and a late macro clock would make the SRAM inputs need
hold repair. The SRAM clock pins are therefore leaves of the planned
distribution, each with a leaf of its own beside the pin, under the tap or
gate of their own clock.

clk_bc and clk_tx share one trunk route to the east side. clk_tx, whose
tree is small, arrives up to 1.0 ns before clk_bc, so the timed paths from
the bunch counter and the orbit marker gain hold margin and lose setup
margin, of which they have over 10 ns.

5.5 Trees as built
------------------

The whole distribution is built by the project's clock tree stage
(flow/clock_tree.tcl with clock_trunks.tcl and cts_post.tcl), and the tree
builder does not run. The levels of each clock, from the sinks up, are
listed below.

=========  ===========================================================  ==============================
Level      Grouping                                                     Driver
=========  ===========================================================  ==============================
leaf       up to 16 registers within 80 um, or one SRAM clock pin       clkbuf_16
tap        up to six leaves of ungated registers within 250 um          clkinv_4 and clkinv_16
gate copy  up to two leaves of one gate's registers within 60 um        sdlclkp_4 (the gate itself)
node       up to eight taps and gate copies within 250 um               clkinv_16, or clkinv_4 and
                                                                        clkinv_16, by polarity
rib        up to four nodes of one band within 650 um of the channel;   clkinv_16, with single
           a single node farther away is reached by single stages       clkinv_16 stages to a lone
                                                                        far node
branch     up to four ribs, north in the channel from the south lane    clkinv_4 and clkinv_16, then
                                                                        single clkinv_16 stages
passage    up to eight branches, only in a channel of more than eight   clkinv_4 and clkinv_16
spine      east along a lane 30 um above the core's south edge          clkinv_8 and clkinv_16 at the
                                                                        pin, then single clkinv_16
                                                                        stages
=========  ===========================================================  ==============================

A single stage ends where the wire from its driver (0.178 fF/um, run 24)
and the pins hung on it would pass 0.55 pF, which keeps its far end within
the 0.65 ns trunk limit, and a channel 500 um or more from the last spine
driver also ends a spine stage (run 25). The branch drivers of a channel
hang on the spine unless it has more than eight branches, as clk_core's
central channel has. The count of inverters from the pin to each node's
output must be even, so a node is a single clkinv_16 where its rib leaves
the clock inverted and a pair where it does not, and nothing below a node
corrects the polarity. make check-clocks fails where any register, SRAM,
lockup latch or clock gate takes either transition from the other edge of
its source clock. In release 1.0 every driver was a pair, every 700 to
800 um, as the following paragraphs describe.

A branch stage is 700 um, shorter than a spine stage, since its far end
also carries the inputs of up to four ribs. Nodes whose channels lie close
together share one branch, so a node in the west of a band can lie more
than 650 um from its branch; run 12 had ribs of up to 1,117 um to one node
and 0.31 ns of slew at ss on them, which the rib segments remove.
clk_core's first spine stage carries the four passage drivers of the
central channel, and its spine is therefore repeated every 700 um (run 14:
0.228 ns at ss on a 794 um stage).

The branches of one channel are spread evenly over its free width between
the macros' halos (at most 45 um either side of the passage), one column
each, and the branches of the next clock lie half a column aside. In the
central channel, between input buffers 1 and 2, clk_core and clk_bc have
34 branches over 90 um. Started together at the passage's x, they ran as
one bundle on met4 (run 17): each had a neighbour on both sides over its
whole length, coupling was 0.090 of 0.150 pF at ss on one of them, and the
far ends of these branches gave 12 of the 16 tree pins over 0.22 ns at
sign-off.

A rib runs level from its branch to its nodes, and where that line would
cross a macro row it runs 20 um outside the row instead. Ribs that would
cross the same row take that lane in turn, each one gcell (6.9 um) further
from the row, over five gcell rows: in run 14 eleven ribs started in one
lane below row B and the router took two of them 155 and 230 um aside.

The distribution nets (trunk, spine, passage, branch, rib and node) run on
met3 and met4 with double spacing. After each global route, any guide of
such a net on met1 or met2 longer than 50 um is moved to met3 or met4
(flow/clock_layers.tcl), since met1 and met2 have 5.7 times the resistance:
in run 14 a clk_bc branch stage with 621 um on met2 gave 0.241 ns at its
far end at ss against 0.160 ns at its driver. The double spacing is a
non-default rule set on these nets before global routing. Any such net
whose guides then run more than 40 um beyond a comb on its pins gets that
comb as its guides, as a corridor two gcells either side of a level trunk
and five either side of an upright one: in run 15 the clk_core ribs under
row B had been routed up to 1.65 times their pins' half perimeter, and the
longest gave 0.263 ns at ss at its far end.

Node rows follow the bands between the macro rows. Every tap and gate copy
stands at the centroid of its leaves, and every leaf at the centroid of its
registers. Gate copies share the enable and test enable of their gate, and
the enable nets are buffered once the copies are placed. The spines of
clk_bc and clk_tx share the south lane to the east side.

After the tree, each tap and each gate copy is padded with clkbuf_16 stages
ahead of it until the arrival at its registers, midway between the earliest
and the latest, lies within half a stage (0.22 ns at ss) of the latest of
its clock, taken once from the unpadded tree. In shift mode all four pins
carry clk_scan and each scan port is judged against the mean arrival over
every register, so the small trees of clk_tx and clk_cfg are padded to
within 1.0 ns of the latest clock.

6 Crossings
===========

Each asynchronous crossing uses one of the schemes listed below. Each is
bounded by set_max_delay -ignore_clock_latency of 12.475 ns, the shortest
functional period, with set_false_path -hold. There are no clock groups and no
blanket false paths. A register read by another domain without a synchronizer
has a name beginning with held\_, and each two-stage synchronizer is a
synchronizer instance with the flops first_stage and second_stage. The
constraints find the crossings by these names.

.. list-table::
   :header-rows: 1
   :widths: 12 12 24 52

   * - From
     - To
     - Signals
     - Scheme
   * - clk_bc
     - clk_core
     - TDC words of each port, trigger records
     - crossing_fifo with Gray pointers through synchronizers and storage in
       held_memory. The write-side level of the trigger FIFO also feeds busy
       in clk_bc.
   * - clk_core
     - clk_tx
     - output words
     - crossing_fifo
   * - clk_cfg
     - clk_bc
     - register requests and read data
     - four-phase handshake with request and acknowledge synchronized and
       the request fields and read data held
   * - clk_bc
     - clk_core
     - shadowed register values
     - toggle handshake from held_snapshot, loaded when a transfer starts. A
       write during a transfer starts the next one.
   * - clk_core
     - clk_bc
     - status counters
     - second toggle handshake from held_status
   * - clk_core
     - clk_bc
     - busy decision
     - synchronizer, then the busy output register
   * - clk_bc
     - clk_tx
     - bunch counter, orbit marker
     - timed, in phase, no synchronizer. The transmitter detects the rising
       edge of the marker, which is high for two clk_tx cycles.
   * - reset pins
     - each domain
     - four resets
     - reset_sync in each reset group (section 7)

7 Resets
========

7.1 Reset groups
----------------

Each domain has an active-low reset pin. The reset_sync of a reset group
clears both of its stages at once when the group's own pin (own_rst_n) is
asserted and releases them through the two stages. The foreign pins of the
group, ANDed into other_rst_n, enter at the first stage, so their assertion
and their release both pass two registers of the group's clock. test_mode
holds the output of each reset_sync inactive. The groups and the pins they
take are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 10 12 18 38

   * - Group
     - Clock
     - Own pin
     - Foreign pins
     - Units
   * - clk_bc logic
     - clk_bc
     - rst_bc_n
     - none
     - command_receiver, config_registers, port_capture, busy_monitor
       clk_bc side
   * - orbit
     - clk_bc
     - none
     - rst_bc_n
     - bunch_counter, whose registers feed clk_tx on timed paths and must
       not be cleared between edges. They are cleared one edge after the
       synchronized reset falls, and the transmitter takes no restart from
       the fall of that reset on
   * - hit path, clk_bc side
     - clk_bc
     - rst_bc_n
     - rst_core_n
     - write sides of the port FIFOs and the trigger FIFO, clk_bc side of
       config_shadow
   * - hit path, clk_core side
     - clk_core
     - rst_core_n
     - rst_bc_n
     - read sides of the port FIFOs and the trigger FIFO, input buffers, time
       offsets, hit queues, merge nodes, event_sequencer, event_buffer,
       framer, clk_core sides of busy_monitor and config_shadow
   * - output FIFO write side
     - clk_core
     - rst_core_n
     - rst_bc_n, rst_tx_n
     - write side of the output FIFO
   * - output FIFO read side
     - clk_tx
     - rst_tx_n
     - rst_bc_n, rst_core_n
     - read side of the output FIFO
   * - transmitter
     - clk_tx
     - rst_tx_n
     - none
     - transmitter
   * - register port, clk_bc side
     - clk_bc
     - rst_bc_n
     - rst_cfg_n
     - clk_bc side of register_port
   * - register port, clk_cfg side
     - clk_cfg
     - rst_cfg_n
     - rst_bc_n
     - clk_cfg side of register_port

Each side of a crossing takes all pins that reset either side, so a FIFO
cannot compare a pointer from one side with a cleared pointer on the other.
port_capture runs on the clk_bc logic reset and receives path_ready, the
release of the hit path's clk_bc side. It can therefore drop and count TDC
words while rst_core_n holds the hit path, and the command_receiver treats
trigger accepts in the same way. The framer receives output_ready, the
release of the output FIFO write side. When output_ready falls during a
packet, the framer discards the rest of that event, frees its bank and starts
again at the header of the next event.

7.2 Foreign resets
------------------

Logic that keeps running under another domain's reset must see that reset as
a synchronous event, because an asynchronous assertion can clear part of a
register set in the middle of a cycle of its running clock. The cases are the
framer, which runs on under rst_tx_n, the clk_bc side of the register
handshake under rst_cfg_n, and the output FIFO read side, which the
transmitter keeps reading under rst_bc_n or rst_core_n. The pin of the group
itself still clears it at once, since that logic is reset as a whole and its
clock runs during reset (interface specification, section 2.2).

7.3 Release
-----------

The minimum length of each reset and the behaviour after release are given
in the interface specification (sections 9.2 and 9.3). After the hit path
leaves reset, each port pairs its stored events by tag with the records
accepted since the reset. A complete event is kept until its record is
found. A partial event belongs to a record lost during the reset, is older
than the first record and is discarded as unmatched. After a reset of either
side of config_shadow, transfer_pending is set and the current register
values are sent to clk_core again. No leaf begins a record, and busy stays
high, until that transfer has been taken.

8 Test
======

8.1 Scan chains
---------------

Scan shift runs at 20 MHz, with clk_scan on all four clock pins. All
registers are scan registers (sky130_fd_sc_hd__sdfxtp and sdfrtp). Eight
chains, of equal length within one register, are stitched by placement and
cross domains. A lockup latch (sky130_fd_sc_hd__dlxtn_1) is inserted wherever
the clock changes along a chain. No chain ends on the first_stage of a
synchronizer, because the crossing check of sign-off fails such a chain.
test_mode holds each synchronized reset inactive, and scan_en opens the clock
gates through their test enable. The scan ports stand in the RTL with
scan_out tied low and are listed as inserted ports in the sign-off
configuration.

The chains are stitched after global placement (flow/scan_stitch.tcl). The
die is cut into eight south-to-north stripes, one chain each, and inside a
stripe each clock domain gets its own serpentine, the largest first, so a
chain changes clock at most three times. A serpentine that mixed the domains
needed over 700 lockup latches, against 10 in this order, for about 1% more
wire. Each synchronizer's first stage is stitched directly ahead of its own
second stage, so no chain ends on a first stage and no lockup latch reads
one. Every chain starts and ends on the west edge beside the scan pins, and
the tie of each scan_out is replaced by an AND gate with scan_en, so that
scan_out stays 0 in functional mode as the interface specification gives it.
Run 09 drove scan_out from the chain ends through a buffer, which the bench
rejects on the final netlist. In shift mode scan_in and scan_out have budgets
of 10 ns each way against clk_scan, counted from the mean clock arrival like the
functional ports. That leaves 50 - 10 - 1.5 = 38.5 ns inside the block for
each, so the test equipment sets the limit and the block does not.

8.2 Modes
---------

The block is timed in two modes, with one SDC for each. The modes are listed
below.

=======  ====================================  ===========================================
Mode     scan_en, test_mode (case analysis)    Clocks
=======  ====================================  ===========================================
func     0                                     clk_core, clk_bc, clk_tx, clk_cfg
shift    1                                     clk_scan on all four clock pins
=======  ====================================  ===========================================

The scan registers of the kit check setup and hold on D and on SCD with no
condition on SCE, so case analysis alone does not remove the paths of the
other mode (Design review record, finding R9). Two sets of exceptions cover
this:

- In func, each chain hop that crosses domains (lockup latch to the next SCD)
  is bounded like a crossing, by set_max_delay -ignore_clock_latency of
  12.475 ns with set_false_path -hold.
- In shift, the functional crossings keep their exceptions, applied by pin,
  with the written reason that SCE selects SCD in that mode. They draw no
  hold repair.

9 Floorplan
===========

9.1 Die and utilization
-----------------------

The block was first laid out on a trial die of 3000 x 2000 um (1.5:1, long
side east-west), with the core 10 um inside it, and is built on the outline
frozen at RTL freeze, derived below, from run 11 on. Utilization is counted as sign-off's utilisation_pct counts
it, which is standard cells, taps and macros over the core area, with fill
and decap left out. The areas behind the 45% target are given below.

=======================================================  ==========  =========
Item                                                     Area (mm2)  Of core
=======================================================  ==========  =========
core, 2980 x 1980 um                                     5.900       100%
ten SRAM macros                                          2.095       35.5%
standard cells and taps after scan, tree and repair      0.60        10.2%
total                                                    2.69        45.7%
placed block of run 02, before tree and repair           2.80        47.6%
=======================================================  ==========  =========

The standard-cell area of the first three rows is an expectation for the
planned 33,000 cells. The first placement of the measured design (run 02)
reached 47.6%, so the outline is derived again at RTL freeze from the routed
cell area, so that the final layout holds 45%.

The outline at RTL freeze follows from the routed block of run 09. Its
standard-cell area, with fill and decap left out, is listed below
(flow/check_utilization.tcl on 6_final.odb).

====================================  ===========  ==============
Kind                                  Cells        Area (um2)
====================================  ===========  ==============
logic, scan flops and clock gates     45,600       626,664
repair buffers and hold delay cells   7,568        50,649
clock trunks, pads and tree           1,795        39,077
antenna diodes                        6,221        15,567
taps                                  44,291       55,417
standard cells in all                              787,374
ten SRAM macros                       10           2,094,777
cells and macros                                   2,882,151
====================================  ===========  ==============

At 45% the core must hold 2,882,151 / 0.45 = 6,404,780 um2. A 1.5:1
rectangle of that area has a height of (6,404,780 / 1.5)^0.5 = 2,066 um
and a width of 3,100 um, so the core is 3,100 x 2,066 um and the die, with
the same 10 um margin, 3,120 x 2,086 um (6,508,320 um2). On the trial
outline the same block fills 48.9% of the core.

9.2 Macros
----------

The macros are placed in three groups. Rows A and B each hold four input
buffers, 4 x 479.78 + 3 x 110 = 2,249 um wide with 110 um channels, from
60 um inside the core's west edge. With the north band (about 180 um) and
the central channel (about 200 um) the two rows take 180 + 2 x 397.50 + 200
= 1,175 um of the 2,066 um core height. About 890 um remain for the south
band, which holds the event banks (416.54 um) and the framer below them. The
frozen outline is 120 um wider and 86 um taller than the trial die. The
extra height went to the central channel, which holds the merge tree and
most of the clock gate copies, and to the south band, the densest band of
the trial placement, and the extra width to the channels, which carry the
clock branches beside the port buses, and to the east side. The placement of each macro is given below.

==============================  ===============  ===========  ========================  ========================
Instances                       Place            Orientation  Write face                Read face
==============================  ===============  ===========  ========================  ========================
u_input_buffer_0 to 3           row A            MX           north, to port FIFOs      south, to the channel
u_input_buffer_4 to 7           row B            R0           south, to port FIFOs      north, to the channel
u_event_buffer/u_bank_0 and 1   south-east,      MX           north, to the event       south, to the framer
                                side by side                  writer
==============================  ===============  ===========  ========================  ========================

Input buffer j of row A and input buffer j + 4 of row B share column j. The
pins of both macros lie on all four faces. The faces that the LEF gives in R0
are listed below.

=====  =========================================================================
Face   Pins in R0
=====  =========================================================================
south  din0, wmask0, dout0 (unused), some addr0 bits, clk0 of the 256x32
       macro, addr1 bits at the east end
west   csb0, web0, the other addr0 bits, clk0 of the 512x32 macro
north  dout1, clk1 and addr1 bits at the east end
east   csb1 and the other addr1 bits
=====  =========================================================================

No macro is placed flush with the core edge. Each face keeps at least 14 um
for tap rows plus a routing channel, and the channels between the macros of a
row are 110 um wide. Every route between the south band and the central
channel (ports 4 to 7, the configuration, the clock branches) crosses row B
in the west margin or in one of these channels, since the SRAMs block met1 to
met4. With 60 um channels, global route overflowed all along row B and moved
nets round the rows at up to four times their length (run 08). Halos and soft
blockages keep logic out of the channels. The scripts find the macros by master name and instance path, not by
index, and the pin faces and orientations are checked from the LEF.

9.3 Regions
-----------

The data flow runs from the north edge down into the central channel and
then east and south to the banks, the framer and the transmitter. The
regions below are a starting point that is judged at placement.

========================  =====================================================================
Region                    Contents
========================  =====================================================================
north band, about 180 um  port_capture of all eight ports beside their pins, port FIFOs 0 to 3
row A                     input buffers 0 to 3
central channel,          time offsets, hit queues and merge tree. Level-1 node j sits between
about 200 um              ports j and j + 4, which face each other across the channel. The root
                          is at the east end.
row B                     input buffers 4 to 7
south band, west and      port FIFOs 4 to 7 with their buffer writers under row B, registers,
centre                    register port, busy, reset synchronizers, clock trunks
south-east                event banks, and between them and the south edge the framer, the
                          output FIFO and the transmitter beside the tx pins
east, above the banks     event writer below the merge root, command receiver and bunch
                          counter beside the link pins
north-east corner         no clocked cell (section 9.4)
========================  =====================================================================

The TDC words of ports 4 to 7 reach their FIFOs in clk_bc, which has twice
the clk_core period, through the 110 um channels between the macros of rows A
and B.

9.4 Clock reach
---------------

Each clocked sink must lie within 4.1 mm (Manhattan) of its clock pin. The
reach came from the planning figures that section 5.4 replaces, and at the
slow corner it is longer than the 3.5 ns limit allows (section 5.4). It is
kept, since the rows of input buffers fix where most sinks lie, and the
corner beyond it holds no unit that the data flow needs. In die coordinates
with the origin at the south-west corner, a sink at (x, y) of a clock whose
pin lies at x = p on the south edge meets the rule when x + y is at most
4,100 um + p. The floorplan keeps the corner beyond the line x + y =
4,100 um + p of the westmost clock pin free of registers, and no SRAM clock
pin lies beyond it. The line meets the north core edge (y = 2,076 um) at
about x = 2,060 um and the east core edge (x = 3,110 um) at about
y = 1,030 um, and the corner covers about 0.56 mm2. The capture registers of
ports 3 and 7 in the north band and the link registers on the east edge are
the clocked cells nearest to this line.

10 Power
========

The grid has met1 rails along the standard-cell rows, met4 straps outside the
macros and met5 straps across the whole block at the pitch of the chip's
grid. The block's supply pins are its met5 straps. Each SRAM has vccd1 and
vssd1 rings on met3 and met4, which a macro grid joins to met5. Static IR
drop must stay within 2% of each rail (36 mV at 1.80 V), with 4 mW taken for
each SRAM, or 40 mW for the ten. Decap goes in with the fill after detailed
routing, so that antenna diodes still find free sites.
The switching activity for the power analysis comes from the workload run of
the testbench.

11 Targets the project measures
===============================

Sign-off does not measure the targets below. Short scripts of the project
measure them, and make signoff fails when one is missed. The results are
recorded with the runs that produce them, and results on SRAM paths are
estimates (section 4).

=========================  ====================================================  ==================================
Target                     Limit                                                 Measured on
=========================  ====================================================  ==================================
utilization and outline    45% of a 1.5:1 core, fill and decap left out          placed and final database
trunk delay                each clocked sink within the 3.5 ns budget            placed database with the trunks
insertion delay and skew   3.5 ns and 0.6 ns in each functional domain, at       final database with extracted
                           every corner                                          parasitics
clock polarity             every register, SRAM, lockup latch and clock gate     final database with extracted
                           takes each transition from the same source edge       parasitics
hold at tt                 met in func and shift                                 sta at tt_025C_1v80, nominal RC
hold-repair area           under 8% of the standard-cell area, split into        final database
                           crossings, SRAM pins, scan chains and other
scan shift                 each chain flushes a pattern at gate level            final netlist
four-state reset           no control output unknown after reset (Icarus)        RTL and final netlist
=========================  ====================================================  ==================================

A check in CI also holds the placed design and the flow settings to the
floorplan and scan targets of sections 8 and 9: utilization, keep-outs, pin
sides, macro orientations, chains and routing layers.
