buttonbush-rsd interface
========================

This manual gives what is seen at the ports of ``rsd_top`` and
``rsd_channel`` and in the ring registers, for the RTL frozen at ``8ae7ccf``.
The top instantiates the partition with P = 4 (``RS_PARALLEL``), so
``dec_data`` is 32 bits wide there. All ports are sampled or driven on the
rising edge of their clock. Bus bit 0 is the least significant. Chips,
packets, blocks, codewords and the code parameters are defined in the
specification.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - north, centre
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - north, centre
     - core reset, active low
   * - ``eq_valid``
     - in
     - 4
     - ``core_clk``
     - south, bit c under partition c
     - chips of channel c valid
   * - ``eq_data``
     - in
     - 128
     - ``core_clk``
     - south, bits 32c to 32c+31 under partition c, in bit order from
       the west
     - two chips of channel c
   * - ``host_valid``
     - out
     - 1
     - ``core_clk``
     - north, centre
     - host word valid
   * - ``host_ready``
     - in
     - 1
     - ``core_clk``
     - north, centre
     - host takes the word
   * - ``host_data``
     - out
     - 64
     - ``core_clk``
     - north, centre
     - eight decoded bytes, the earliest in bits 7:0
   * - ``host_chan``
     - out
     - 2
     - ``core_clk``
     - north, centre
     - channel of the word
   * - ``host_first``
     - out
     - 1
     - ``core_clk``
     - north, centre
     - first word of a codeword that starts a packet
   * - ``host_last``
     - out
     - 1
     - ``core_clk``
     - north, centre
     - last word of a packet's last codeword
   * - ``host_fail``
     - out
     - 1
     - ``core_clk``
     - north, centre
     - word of a codeword that could not be corrected
   * - ``host_lost``
     - out
     - 1
     - ``core_clk``
     - north, centre
     - first word of a codeword preceded by dropped codewords
   * - ``ring_clk``
     - in
     - 1
     -
     - west
     - ring clock
   * - ``ring_rst_n``
     - in
     - 1
     - asynchronous
     - west
     - ring reset, active low
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - west
     - ring word valid
   * - ``ring_in_data``
     - in
     - 32
     - ``ring_clk``
     - west
     - ring word
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - east
     - ring word valid
   * - ``ring_out_data``
     - out
     - 32
     - ``ring_clk``
     - east
     - ring word, defined only while ``ring_out_valid`` is high
   * - ``scan_en``
     - in
     - 1
     - both
     - north, centre
     - scan shift enable, low in functional operation
   * - ``scan_in``
     - in
     - 11
     - chains 0 to 9 ``core_clk``, chain 10 ``ring_clk``
     - north, west end
     - scan chain inputs
   * - ``scan_out``
     - out
     - 11
     - as ``scan_in``
     - north, east end
     - scan chain outputs

``eq_valid[c]`` and ``eq_data[32c+31:32c]`` are wired straight to the
``eq_*`` ports of partition c, whose port registers sample them. The host
outputs and ``ring_out_*`` come from registers. ``host_ready`` enables the
host slice's registers without a register of its own.

Partition ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``core_clk``
     - in
     - 1
     - north, centre
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - north, centre
     - reset from the top's synchronized core reset register, active low
   * - ``eq_valid``
     - in
     - 1
     - south, west half
     - chips valid
   * - ``eq_data``
     - in
     - 32
     - south, west half, in bit order from the west
     - two chips
   * - ``cfg_mode``
     - in
     - 3
     - north, west of centre
     - channel mode, core-side copy
   * - ``cfg_seed``
     - in
     - 7
     - north, west of centre
     - scrambler seed, core-side copy
   * - ``cfg_valid``
     - in
     - 1
     - north, west of centre
     - a copy has landed since the last core reset
   * - ``dec_valid``
     - out
     - 1
     - north, east half
     - decoded beat valid
   * - ``dec_data``
     - out
     - 8P
     - north, east half
     - P decoded bytes, the earliest in bits 7:0
   * - ``dec_first``
     - out
     - 1
     - north, east half
     - codeword is the packet's first
   * - ``dec_last``
     - out
     - 1
     - north, east half
     - codeword is the packet's last
   * - ``dec_fail``
     - out
     - 1
     - north, east half
     - codeword could not be corrected
   * - ``dec_corrected``
     - out
     - 4
     - north, east half
     - bytes corrected in the codeword, 0 to 8
   * - ``dec_seed``
     - out
     - 7
     - north, east half
     - the packet's scrambler seed
   * - ``scan_en``
     - in
     - 1
     - north, west of centre
     - scan shift enable
   * - ``scan_in``
     - in
     - 8
     - west
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - east
     - scan chain outputs

Every partition input other than ``core_clk`` and ``scan_en`` is taken by a
register, and every output comes from one. ``core_rst_n``, ``eq_*`` and
``cfg_*`` are sampled at every edge, in reset too.

Channel input
~~~~~~~~~~~~~

Chips are taken without backpressure. While ``eq_valid`` is low,
``eq_data`` is ignored. A channel starts a packet at a cycle with
``eq_valid`` high that follows a cycle with ``eq_valid`` low, provided that
``cfg_valid`` is high in the same cycle as the first chip, all three as seen
by the port registers. ``cfg_mode`` and ``cfg_seed`` are sampled with the
first chip and hold for the whole packet. Every chip of a packet that did not
start this way is ignored until ``eq_valid`` has been low again.

A channel therefore drops a whole packet, without any sign at the host port,
when the packet

* starts while ``cfg_valid`` is low,
* is running when a core reset ends, or
* is shorter than one block and its closing guard.

A packet that does not end after a closing guard keeps its complete blocks,
but none of its codewords carries the last mark. The specification gives
these rules in full.

Decoded output
~~~~~~~~~~~~~~

A codeword leaves the partition as 208/P consecutive beats with
``dec_valid`` high, 52 at P = 4, followed by at least one cycle with
``dec_valid`` low. Codewords leave in the order in which they were received.
``dec_first``, ``dec_last`` and ``dec_seed`` are held for every beat of the
codeword. ``dec_fail`` and ``dec_corrected`` are valid on the codeword's last
beat and low on the others. ``dec_corrected`` counts the corrected positions
among all 224 bytes, parity included. A failed codeword has
``dec_corrected`` of zero, and its data bytes are as the specification gives
for a failed codeword. Outside beats every ``dec_*`` output is low.

The last beat of a codeword leaves at most 24 + 224/P cycles (80 at P = 4)
after the cycle in which its last byte entered the RS decoder. The RTL
gives 22 + 224/P cycles, 78 at P = 4.

Ahead of the RS decoder the front end adds a delay that is fixed for each
packet. A codeword's last byte enters the RS decoder 284 cycles after the
cycle in which the chip that carries its last code bit is on ``eq_data``
when the packet's first chip is sampled at edge E + 4 + 2k, and 285 cycles
after it when the first chip is sampled at E + 5 + 2k. Here E + 4 is the
edge at which the channels' logic leaves the last core reset (see Resets)
and k is a whole number. With an inner code, the last code bit is the last
parity bit of the inner codeword that carries the codeword's last byte. At
P = 4 the last beat therefore leaves 362 or 363 cycles after the cycle of
that chip.

Host stream
-----------

A word is transferred at a rising edge where ``host_valid`` and
``host_ready`` are both high. Once ``host_valid`` is high, it stays high and
``host_data`` and the flags stay unchanged until the word is transferred or
a core reset takes effect. ``host_valid`` does not wait for ``host_ready``.
Between words the data and flags keep the values of the last word, and they
are zero after a core reset.

A codeword is 26 words, with bytes 0 to 7 of the codeword's 208 data bytes in
word 0, and is sent in order with no word of another codeword between its
words. ``host_valid`` may be low between the words of a codeword.
``host_data`` carries the descrambled bytes, the earliest in bits 7:0.
``host_chan`` and ``host_fail`` are valid on every word. ``host_first`` and
``host_lost`` are valid on the first word of a codeword and low on the
others, and ``host_last`` on the last word only.

Channels holding a complete codeword are served in round-robin order,
starting with the channel after the one served last. After a core reset,
channel 0 is first in that order. A codeword is complete once its last word
has been written into its channel's output bank.

Once a codeword is complete and no other codeword is being sent (the last
word of the one before has been transferred, or none has been sent since the
core reset), the first word of the next codeword is valid within 64 cycles.
Between two words of a codeword, ``host_valid`` is low for at most 64
cycles.

Output banks and drops
~~~~~~~~~~~~~~~~~~~~~~

Each channel has four codeword slots. A slot is taken at a codeword's first
beat and freed when the read of its last word has been issued for the host.
A codeword whose first beat arrives while all four slots of its channel are
taken is dropped whole and counted in the channel's ``DROPPED`` register.

The packet marks survive a drop.

.. list-table::
   :header-rows: 1

   * - Flag
     - Set on
   * - ``host_first``
     - the first word of a packet's first codeword or, when that codeword
       was dropped, the first word of the channel's next delivered codeword
   * - ``host_last``
     - The last word of a packet's last codeword. The mark is lost with a
       dropped last codeword, and the next ``host_first`` of the channel
       shows where the packet ended.
   * - ``host_fail``
     - every word of a codeword that could not be corrected
   * - ``host_lost``
     - the first word of a codeword when codewords of the same channel were
       dropped at the output bank since the channel's previous delivered
       codeword (for the first codeword after a core reset, since that
       reset)

A host therefore sees every packet start and every gap inside a packet.
``host_lost`` covers only drops at the output bank. Packets that a channel
drops at its input leave no trace at the host port.

Host requests that meet
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - codewords of several channels are complete when the host port is
       free
     - served one after the other in round-robin order
   * - codewords of the two channels of a pair (0 and 1, or 2 and 3) reach
       the top in the same cycle
     - Order free. The channels of a pair write in alternate cycles, so
       their codewords complete one cycle apart and either may be served
       first.
   * - codewords of channels 0 and 2, or 1 and 3, reach the top in the same
       cycle
     - they complete in the same cycle and are served in round-robin order
   * - a codeword's first beat arrives at a channel with four slots taken,
       for example while the host is stalled
     - Dropped whole and counted. Its first mark moves to the channel's next
       delivered codeword, and that codeword carries ``host_lost``.
   * - core reset while a word waits for ``host_ready``
     - The word is lost, and ``host_valid`` is low from edge A + 3, where A
       is the first edge at which ``core_rst_n`` is sampled low.

Ring
----

The ring carries frames of two words, a command word and a data word, in
consecutive cycles. Every word that enters on ``ring_in_*`` leaves on
``ring_out_*`` three ``ring_clk`` cycles later, changed only as below. A
word sampled at edge n is driven from edge n + 2.

The node pairs the words of a run of consecutive valid words from its first
word, so the first and second words form a frame, the third and fourth the
next, and so on. A last word without a partner is passed on unchanged and is not a
frame. Frames may therefore follow each other without a gap. A run that was
already running when the node left reset, whose first words the reset
dropped, is passed on unchanged to its end, since the node cannot tell its
frames: the node serves no frame of it, and no register changes.

.. list-table::
   :header-rows: 1

   * - Command bits
     - Field
   * - 31
     - write (1) or read (0)
   * - 30
     - done, set by the node that served the frame
   * - 29
     - error, set by the serving node when the register address is not in
       the map and cleared when it is
   * - 28 to 16
     - passed on unchanged
   * - 15 to 8
     - node address; this node answers to ``8'h42``
   * - 7 to 0
     - register address

A frame whose node address is ``8'h42`` and whose done bit is clear is
served. Its command word leaves with done set and the error bit as above.
A write's data word leaves unchanged. A read's data word is replaced by the
register value in bits 15:0 and zeros in bits 31:16, or by all zeros when
the address is not in the map. Every other frame passes unchanged.

Registers
~~~~~~~~~

Channel c (0 to 3) has its registers at register address 16c + offset.
Addresses with bit 7 or bit 6 set, or with bits 3:0 above 4, are not in
the map.
Unused bits read zero, and data bits above a register's width are ignored on
a write.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Bits
     - Reset
     - Function
   * - 0
     - ``MODE``
     - read/write
     - 2:0
     - 0
     - bit 0 modulation (0 pi/2-BPSK, 1 pi/2-QPSK); bits 2:1 inner code
       (00 none, 01 (9,8), 10 (12,8), 11 (16,8))
   * - 1
     - ``SEED``
     - read/write
     - 6:0
     - ``7'h7F``
     - scrambler seed
   * - 2
     - ``CORRECTED``
     - read
     - 15:0
     - 0
     - bytes corrected
   * - 3
     - ``FAILED``
     - read
     - 15:0
     - 0
     - codewords that failed
   * - 4
     - ``DROPPED``
     - read
     - 15:0
     - 0
     - codewords dropped at the output bank

``MODE`` and ``SEED`` are ring-side registers and are reset by
``ring_rst_n``. A write to a counter is served without error and changes
nothing. A write to an address outside the map changes nothing and sets the
error bit.

The counters count in the core domain, wrap at 16 bits and are cleared by a
core reset. They count every codeword that reaches the top, delivered or
dropped. A codeword is counted before its first word is valid on the host
port, and a dropped codeword before the first word of its channel's next
delivered codeword. ``CORRECTED`` adds each codeword's ``dec_corrected``,
``FAILED`` adds one for each failed codeword and ``DROPPED`` one for each
dropped codeword. A ring read returns the counter snapshot described below,
not the live count.

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

A ring write updates ``MODE`` or ``SEED`` at the edge after its data word
reaches the node, and a read in a later frame returns the new value. The
modes and seeds of all four channels move to the core side together in a
transfer register, which is loaded only while its handshake is idle, and the
transfer repeats without end. The last write therefore wins, and a channel's
mode and seed written in consecutive frames reach the core side in the same
transfer or in the next. One ``cfg_valid`` serves all four channels. It rises
with the first transfer that lands after a core reset, at most 128 core
cycles after the channels' logic leaves reset, provided that ``ring_clk``
runs at 10 ns and the ring domain is out of reset.

A packet that starts 128 core cycles or more after the data word of a
write to its channel's ``MODE`` or ``SEED`` was sampled on ``ring_in_data``
takes the new value, provided that ``ring_clk`` runs at 10 ns and neither
domain is reset meanwhile.

Counter snapshot
~~~~~~~~~~~~~~~~

All twelve counters are copied at one core edge into a snapshot register,
which moves to the ring side by its own repeating handshake. A ring read
returns the latest snapshot that has landed on the ring side. In operation
it is at most 128 core cycles and 12 ring cycles old. Reads of different
counters agree whenever they return the same snapshot.

After a core reset the core side waits 63 core cycles before it loads the
snapshot again, because the reset returns the request toggle to zero and the
ring side may take that as a toggle up to four ring cycles later. Until the
first snapshot after the reset lands, at most 128 core cycles after the
top's core logic leaves reset, reads return the snapshot taken before the
reset. A ring reset clears the ring-side snapshot, and reads return zero
until the next snapshot lands. With the core domain running and out of its
63-cycle wait, that is at most 12 ring cycles after the ring logic leaves
reset.

Ring requests that meet
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - write to ``MODE`` or ``SEED`` while a transfer is in flight
     - the register changes at once; the next transfer carries it
   * - write to ``MODE`` or ``SEED`` at the edge at which the transfer
       register loads
     - the load takes the value before the write; the next transfer carries
       the new value
   * - write of ``MODE`` during a packet
     - the packet keeps the mode sampled at its start
   * - read of a register in the frame after a write to it
     - returns the written value
   * - counter update at the edge at which the snapshot is loaded
     - the update shows in the next snapshot
   * - read of a counter during or shortly after a core reset
     - returns the last snapshot that landed before the reset, until the
       first snapshot after the reset lands
   * - ring reset during a transfer
     - the core side may take one more transfer of the values from before
       the reset, and the next transfer carries the reset values within 128
       core cycles
   * - ring reset asserted within a frame
     - the command word may leave marked done while the data word is
       dropped, and a write in that frame may be lost
   * - frame of a run whose first word is sampled at edge E + 2 or later,
       where E is the first edge at which ``ring_rst_n`` is sampled high
     - served like any other
   * - run of valid words sampled at E + 1 and E + 2 and onwards, without an
       idle cycle
     - the words sampled before E + 2 are dropped, and every word from the
       one sampled at E + 2 to the run's last is passed on unchanged; the
       next run, after an idle cycle, is paired from its first word

Requests that meet inside the block
-----------------------------------

The memories and registers below take requests from two sides. They are
not visible at the ports, but their rules fix the timing that the ports
show.

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - block buffer (per partition)
     - chip writes and block reads
     - Words are written in even cycles and read in odd cycles, counted
       from the partition's reset. A word completed in a read cycle is
       written one cycle later.
   * - codeword delay buffer (per partition)
     - received-byte writes and correction reads
     - Reads have priority. Writes wait in an 8-word queue, which the
       specified input rate never fills.
   * - syndrome registers
     - the next codeword's first byte and the key equation's load
     - The key equation loads the syndromes in the cycle after they are
       complete. Bytes arrive at most one every two cycles, so the next
       codeword's first byte never overwrites them first.
   * - output banks of a pair (channels 0 and 1, or 2 and 3)
     - the two channels' word writes and the host's reads
     - One access per pair and cycle. Channel c writes only in cycles of
       its own parity, counted from the top's core reset. A word waits at
       most one cycle for that cycle. A host read of channel c's bank takes
       a cycle of the partner's parity in which the partner does not write,
       and waits otherwise.
   * - host slice
     - reads in flight and the host's transfers
     - at most two words are issued and not yet transferred, so a read
       never meets a full slice
   * - ``MODE`` and ``SEED`` registers
     - ring writes and transfer loads
     - see Ring requests that meet
   * - counters
     - increments and snapshot loads
     - see Ring requests that meet

Resets
------

Each clock domain has its own asynchronous reset input, active low.
``core_rst_n`` and ``ring_rst_n`` pass through a two-stage synchronizer, for
assertion and release alike, and a register behind it drives every reset of
the domain. A reset pulse must last at least three cycles of its clock, with
the clock running. At power-up both resets must be asserted together, and
each must be held until the other domain's reset has acted, three cycles of
that domain's clock. No port accepts a transfer while the logic behind it is
in reset.

Let A be the first edge at which a reset input is sampled low and E the
first edge at which it is sampled high again.

.. list-table::
   :header-rows: 1

   * - Ports
     - Around a core reset
   * - ``eq_*``
     - Ignored while the channel is in reset. The top's core logic runs from
       edge E + 3 and the channels' logic from E + 4. A chip sampled at
       E + 4 starts a packet only when ``eq_valid`` was low at E + 3 and
       ``cfg_valid`` is high. ``cfg_valid`` rises with the first transfer
       that lands at or after E + 3, and packets that start before it are
       dropped.
   * - ``host_*``
     - ``host_valid`` is low, and ``host_data`` and the flags are zero, from
       edge A + 3. Words transferred at edge A + 3 or earlier are valid.
       Packets in flight are lost, and ``host_ready`` is ignored until E + 3.
   * - ``ring_*``
     - Not affected. ``MODE`` and ``SEED`` keep their values and the core
       side gets them back with the first transfer after the reset. Counter
       reads return the last snapshot until a new one lands.

.. list-table::
   :header-rows: 1

   * - Ports
     - Around a ring reset
   * - ``ring_*``
     - ``ring_out_valid`` is low from edge A + 3. Words sampled at edge
       A + 1 or later are dropped. The ring logic runs from edge E + 3, and
       the first word that it takes is the one sampled at E + 2. When the
       word sampled at E + 1 is valid too, the run that goes on at E + 2 is
       passed on unchanged to its end.
   * - registers
     - ``MODE`` and ``SEED`` return to their reset values and the counter
       snapshot to zero. The transfer carries the reset values to the core
       side within 128 core cycles, and packets that start before then may
       take either setting.
   * - ``eq_*``, ``host_*``
     - decoding and the host stream go on

Scan
----

Scan is mux-D. While ``scan_en`` is high every flip-flop shifts from its
scan input, and the clock gates are held open. ``scan_en`` must be low in
functional operation and may change only while the clocks run at the shift
period. Each chain stays within one clock domain.

.. list-table::
   :header-rows: 1

   * - Top chain
     - Clock
     - Path
   * - ``scan_in[c]`` to ``scan_out[c]``, c = 0 to 7
     - ``core_clk``
     - partition chain c of ``u_channel0``, ``u_channel1``, ``u_channel2``
       and ``u_channel3`` in turn
   * - ``scan_in[8]``, ``scan_in[9]``
     - ``core_clk``
     - top core registers
   * - ``scan_in[10]``
     - ``ring_clk``
     - ring registers

The RTL drives ``scan_out`` low. The chains are stitched during placement,
so their order and length belong to the netlists and are given in the
integration notes. The scan flops have an inverting output, so a chain of
odd length returns the complement of the pattern shifted in.
