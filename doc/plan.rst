buttonbush-rsd specification
============================

buttonbush-rsd decodes four 802.11ad low-power single-carrier (LP-SC) links
for a 60 GHz docking chip. Each link delivers equalized soft chips at
1.76 Gchip/s, two chips per cycle of the 880 MHz core clock. The block
removes the residual phase, demaps and inner-decodes the chips, corrects each
RS(224,208) codeword and merges the four decoded streams into one 64-bit
valid/ready stream to the host bridge. A register ring node gives the mode
and seed of each channel and its counters.

The design is built in ASAP7 as two levels. The partition ``rsd_channel``
decodes one channel and is placed four times, as ``u_channel0`` to
``u_channel3`` from west to east. The top ``rsd_top`` holds the descramblers,
the output buffers, the host stream, the ring node and the clock and reset
logic. Ports and registers are specified in the interface manual
(``doc/interface.rst``).

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Levels
     - ``rsd_top``, ``rsd_channel``
   * - Core clock ``core_clk``
     - 1136 ps (880 MHz) in ``func``, 10 ns in ``shift``
   * - Ring clock ``ring_clk``
     - 10 ns in both modes, asynchronous to ``core_clk``
   * - Modes
     - ``func`` (``scan_en`` low) and ``shift`` (``scan_en`` high)
   * - Corners
     - setup at SS, 0.63 V, 100 C; hold at SS and FF; 5% OCV
   * - Uncertainty
     - setup 34 ps, hold 8 ps
   * - Chien and Forney positions per cycle ``RS_PARALLEL`` (P)
     - 4

P may be 2 or 4. P = 3 divides neither 224 nor the 4-byte delay-buffer word,
and P above 4 needs more than one delay-buffer word per cycle, which one
256x32 macro cannot give.

In ``func`` the core clock runs at 1136 ps alone, and the crossing figures
of the interface manual are given for that period with ``ring_clk`` at
10 ns.

Channel input
-------------

Each channel receives two chips per cycle with ``eq_valid``, without
backpressure. A chip is 16 bits, I in bits 7:0 and Q in bits 15:8, both two's
complement. Of the two chips of a cycle, the one in bits 15:0 is the earlier.

A packet is a run of consecutive valid cycles. Packets are separated by at
least one cycle with ``eq_valid`` low. A packet consists of N whole blocks
followed by a closing guard of 64 chips, so it lasts 256N + 32 cycles. A
block is 512 chips: a 64-chip guard, then seven sub-blocks of 8 guard chips
and 56 data chips. Chip k of a block (k = 0 to 511) is therefore

* a guard chip for k < 64,
* a sub-block guard chip for 64 + 64i <= k < 72 + 64i (i = 0 to 6),
* a data chip otherwise, 392 data chips per block.

The closing guard equals the 64-chip guard of a block. Each guard measures
the phase at its centre, and the chips of a block are corrected with the
phase interpolated between the guard at its start and the guard that
follows it.

A packet that ends elsewhere than after a closing guard is malformed. Its
partial block is dropped and the blocks before it are decoded, but none of
its codewords carries the last mark, because the read of the last complete
block starts before the end of the packet is known. A packet shorter than
one block and its closing guard produces no output.

The transmitter sends exactly as many blocks as its coded bits need, so the
padding after the packet's last whole codeword is shorter than one block of
data bits. A packet that breaks this rule is decoded, but no codeword of it
carries the last mark.

Code parameters
---------------

The 802.11ad standard defines the code parameters of LP-SC. The values below
are this design's own. Conformance to the standard has not been verified.

Guard sequence
~~~~~~~~~~~~~~

Ga64 is built by the Golay recursion a_0(n) = b_0(n) = delta(n),
a_m(n) = W_m a_(m-1)(n) + b_(m-1)(n - D_m),
b_m(n) = W_m a_(m-1)(n) - b_(m-1)(n - D_m), with D = (2, 1, 4, 8, 16, 32)
and W = (+1, +1, -1, -1, +1, -1). Ga64 is a_6(n) for n = 0 to 63. As a
64-bit constant with bit n set where chip n is -1, Ga64 is
``64'hD727_D7D8_D727_2827``. A sub-block guard is chips 0 to 7 of Ga64.

Rotation and mapping
~~~~~~~~~~~~~~~~~~~~

Chip k of a block is the symbol s_k rotated by j^k. Guard chips are
pi/2-BPSK symbols of value +1 where the Ga64 bit is 0 and -1 where it is 1.

.. list-table::
   :header-rows: 1

   * - ``mode[0]``
     - Modulation
     - Bits per data chip
     - Symbol
   * - 0
     - pi/2-BPSK
     - 1
     - s = 1 - 2b
   * - 1
     - pi/2-QPSK
     - 2
     - s = ((1 - 2b0) + j(1 - 2b1)) / sqrt(2), b0 first in time

The nominal received amplitude of a BPSK chip is 64, so a QPSK component is
about 45. The receiver removes j^k and the residual phase and takes each bit
from the sign of its component. A soft bit is the component shifted right by
two, saturated to 6 bits; a negative soft bit decides 1.

Inner codes
~~~~~~~~~~~

``mode[2:1]`` selects the inner code. Each inner codeword holds 8 data bits
d0 to d7, first in time, followed by its parity bits, parity bit 0 first.
Parity bit j is the exclusive OR of the data bits whose column has bit j set.

.. list-table::
   :header-rows: 1

   * - ``mode[2:1]``
     - Code
     - Columns of d0 to d7
     - Decoding
   * - 00
     - none
     -
     - hard decision
   * - 01
     - (9,8)
     - 1, 1, 1, 1, 1, 1, 1, 1
     - Wagner rule
   * - 10
     - (12,8)
     - 3, 5, 6, 7, 9, 10, 11, 12
     - syndrome with one test pattern
   * - 11
     - (16,8)
     - C3, B5, A6, 97, 79, 6A, 5B, 3C (hex)
     - syndrome with one test pattern

The column of parity bit j is 2^j. The (9,8) decoder, when the hard decisions
fail the parity, inverts the least reliable of the nine bits (smallest
magnitude, lowest index on a tie). The Hamming decoders take the syndrome s
of the hard decisions. If s is zero the word is kept. If s equals the column
of one bit, that bit is inverted. Otherwise the least reliable of the n
bits of the (n,8) codeword, the earliest on a tie, is inverted as m and s
is replaced by s XOR column(m); if that equals the column of a bit other
than m, that bit is inverted as well, and if not, the word is kept as
received. Decoded bits form bytes least significant bit first.

Per block the data chips carry 392 code bits in BPSK and 784 in QPSK. With
inner code (n,8) a block carries 392 x 8 / n or 784 x 8 / n data bits. Inner
codewords and bytes run on across block boundaries within a packet. A
packet's last partial inner codeword is padding.

Reed-Solomon code
~~~~~~~~~~~~~~~~~

The outer code is RS(224,208) over GF(2^8), t = 8, without erasures.

* Field polynomial p(x) = x^8 + x^4 + x^3 + x^2 + 1 (``9'h11D``), primitive
  element alpha = ``8'h02``.
* Generator g(x) = (x + alpha^1)(x + alpha^2) ... (x + alpha^16), first root
  alpha^1.
* A codeword is 208 data bytes followed by 16 parity bytes. Byte i of the
  codeword (i = 0 to 223) is the coefficient of x^(223 - i), so the code is
  RS(255,239) shortened by 31 leading zero bytes.

The decoder corrects any pattern of at most 8 byte errors. A codeword fails
when the length L of the error locator (the shift-register length that the
Berlekamp-Massey iterations end with) is above 8, or when the number of the
locator's roots among the 224 positions differs from L. The data bytes leave
while the search is still running, so a failure is known only on the last
beat. A failed codeword is flagged, and its data bytes are as received,
except that when L is at most 8 each data position at which the locator has
a root carries the Forney error value as well. Where the locator's
derivative is zero at such a root, the byte is left as received.

The key equation is solved by an inversion-free form of the Berlekamp-Massey
algorithm (Assessment of VLSI and embedded software Reed-Solomon decoders,
section 2.2.1, and the inverse-free decoders reviewed in section 2.3). The
error positions are found by the Chien search and the error values by
Forney's algorithm (VHDL implementation of Reed-Solomon coding, sections
4.2.3 and 4.2.4).

Scrambler
~~~~~~~~~

The payload is scrambled by x^7 + x^4 + 1 before RS encoding. The 7-bit state
s is loaded with the packet's seed at its first data bit. For each bit the
sequence bit is q = s[6] XOR s[3], the state shifts to {s[5:0], q}, and the
data bit is XORed with q. Bits are taken least significant first. The
sequence runs over the 208 data bytes of each codeword and continues from one
codeword of a packet to the next. Parity bytes are not scrambled. A seed of
zero leaves the data unchanged.

Framing
~~~~~~~

Codeword framing restarts at the first data bit of every packet. The decoded
bytes of a packet are cut into 224-byte codewords, and the bytes after the
last whole codeword are padding, which is dropped. The link layer pads each
payload to a multiple of 208 bytes, so no length needs to reach the block.
The packet's first codeword carries the first mark, and the codeword whose
last byte comes from the packet's last block carries the last mark.

Partition data path
-------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
     - Rate
   * - ``channel_input``
     - port registers, packet start and block chip count
     - 2 chips per cycle
   * - ``guard_correlator``
     - removes j^k and correlates each 64-chip guard with Ga64
     - 2 chips per cycle
   * - ``phase_tracker``
     - guard angle by CORDIC vectoring
     - one angle per guard
   * - ``block_buffer``
     - holds block n until its trailing guard has been measured
     - one write and one read every two cycles
   * - ``derotator``
     - removes j^k and the interpolated residual phase
     - 2 chips per cycle
   * - ``soft_demapper``
     - soft bits of the data chips, guard chips dropped
     - up to 4 soft bits per cycle
   * - ``inner_decoder``
     - (16,8), (12,8), (9,8) or none
     - follows the demapper
   * - ``byte_packer``
     - bytes and codeword framing within a packet
     - at most 98 bytes per 256 cycles
   * - ``rs_syndrome``
     - 16 syndromes by Horner's rule, double buffered
     - one byte per cycle
   * - ``rs_key_equation``
     - riBM with 25 processing elements ``rs_bm_pe``, one iteration per cycle
     - one codeword at a time
   * - ``rs_chien_forney``
     - Chien search and Forney values over P positions per cycle
     - P positions per cycle
   * - ``rs_delay_buffer``
     - holds the received bytes, four codewords of 56 words
     - one read per cycle in a burst
   * - ``rs_corrector``
     - adds the error values and drives ``dec_*`` from registers
     - P bytes per cycle

Packet start
~~~~~~~~~~~~

A channel starts a packet at a cycle with ``eq_valid`` high that follows a
cycle with ``eq_valid`` low, both seen by its port register, provided that
``cfg_valid`` is high. A packet that starts while ``cfg_valid`` is low is
dropped whole. After a core reset a channel takes no chip until it has seen
``eq_valid`` low, so a packet interrupted by the reset is dropped whole.
``cfg_mode`` and ``cfg_seed`` are sampled at the packet's first chip and
travel with its blocks in a tag queue and through the pipeline, so that a
configuration change never reaches a packet in flight. How soon a ring write
reaches the packets that start after it is given in the interface manual
(Configuration transfer).

Phase tracking
~~~~~~~~~~~~~~

The guard sum is G = sum over n of y_n j^(-n) Ga64(n), n = 0 to 63, where y_n
is the received chip. Its angle, in units of 2 pi / 1024, is the phase at
the guard's centre, chip 32. Chip k of block b is derotated by
theta_b + delta_b (k - 32) / 512, where theta_b is the angle of the block's
own guard and delta_b is the difference to the angle of the following guard,
wrapped into half a turn either way. A residual frequency offset is
therefore tracked as long as the phase moves less than half a turn per block.
A residual phase of zero leaves every chip unchanged once j^k is removed.

The arithmetic is fixed to the bit, and the reference model repeats it:

1. G is summed exactly in integers. Its angle is found by CORDIC vectoring in
   units of 2 pi / 16384. A G with a negative real part is negated and the
   angle z starts at 8192, otherwise at 0. Iteration i = 0 to 11 takes
   x - (y >> i), y + (x >> i) and z - s_i when y is negative, and
   x + (y >> i), y - (x >> i) and z + s_i otherwise, with arithmetic shifts
   and s = (2048, 1209, 639, 324, 163, 81, 41, 20, 10, 5, 3, 1). The guard
   angle is ((z + 8) mod 16384) >> 4.
2. delta_b is the difference of the two guard angles modulo 1024, taken as a
   signed number from -512 to 511.
3. Chip k is turned back by
   a = (floor((512 theta_b + 256 + delta_b (k - 32)) / 512) + 256 k) mod 1024,
   which removes j^k as well.
4. The chip (I, Q) is multiplied by (-j)^(a >> 8), exactly, and then by
   C - jS, where r = a mod 256, S = T(r), C = T(256 - r) and
   T(n) = round(128 sin(2 pi n / 1024)) for n = 0 to 256. No entry of T lies
   within 0.003 of a rounding tie.
5. The soft bits are floor((I C + Q S) / 512) for the real part and
   floor((Q C - I S) / 512) for the imaginary part, saturated to -32 to 31.

No step overflows before the saturation.

Block buffer
~~~~~~~~~~~~

The logical block buffer is 256 words of 64 bits, four chips per word,
in two banks of one block (128 words) each. Words are written in even cycles
and read in odd cycles. The write bank advances only when a full 512-chip
block has been written, so a closing guard never takes a bank and the next
packet's first block goes to the bank that is not being read. A block is
read from the start of its first sub-block once its trailing guard has been
measured, at most 64 cycles after the guard's last chip. Its reads then stay
ahead of the writes of the block after next, which start 224 or more cycles
later.

RS decoder
~~~~~~~~~~

The byte packer delivers a codeword's 224 bytes with at least one cycle
between codewords. The syndromes are complete two cycles after the last
byte. The key equation solver loads them and runs 16 iterations, one per
cycle. The Chien search and Forney evaluation then run from byte 0 of the
codeword (the highest power) to byte 223, P positions per cycle, while the
delay buffer returns the received bytes in the same order. The corrector
adds the error values and delivers the 208 data bytes, P per beat.

The latency from a codeword's last byte into ``rs_syndrome`` to its last
corrected data byte on ``dec_data`` must be at most 24 + 224/P cycles, 80 at
P = 4. The budget is 2 (syndromes) + 17 (load and 16 iterations) + 224/P
(search) + 4 (Forney, correction and output register) = 23 + 224/P, so the
last data byte leaves after the search has covered the parity positions and
the codeword's failure flag is known. An assertion in the RS decoder holds
the bound in every simulation. The front end's delay ahead of the RS
decoder, which adds to this at the ports, is given in the interface manual
(Decoded output).

At the highest input rate (pi/2-QPSK with no inner code) a block carries 98
bytes, so a codeword arrives at most every 585 cycles and each RS stage
finishes well within that. The delay buffer is written at up to one byte per
two cycles and read at one word per cycle during a 56-cycle correction
burst. Reads have priority, and writes wait in an 8-word register queue,
because a burst meets at most 28 incoming bytes, seven words and one in
assembly.

Top data path
-------------

Each channel's ``dec_*`` outputs pass through a port register, the channel's
descrambler and a word assembler that packs eight bytes per 64-bit word,
least significant byte first. A codeword is 26 words. Each channel has an
output bank of 128 words, four codeword slots of 32 words. When a codeword's
first beat arrives on ``dec_*`` and all four slots of its channel are taken,
the whole codeword is dropped and counted. When a codeword is counted is
given in the interface manual (Registers). A slot is freed when the read of
its last word is issued.

``host_reassembly`` serves the channels that hold a complete codeword in
round-robin order, starting after the channel served last. The 26 words of a
codeword are sent in order, with no word of another codeword between them,
through a registered valid/ready slice. The longest waits for a word at the
host port are given in the interface manual (Host stream).

Packet marks survive drops. A codeword that carried the first mark passes it
on, when it is dropped, to the channel's next delivered codeword. The first
word of a delivered codeword has ``host_lost`` set when codewords of its
channel were dropped since the channel's previous delivered codeword. A host
therefore sees every packet start, and every gap inside a packet.

Memories
--------

The release withdraws the 256x64 macro (``fakeram_256x64``). The set-up
stage of the flow builds the run-time list of views without it, so an
instance of that shape fails to link. Each logical memory is rebanked onto
listed shapes with the same single-cycle read.

.. list-table::
   :header-rows: 1

   * - Memory
     - Logical shape
     - Macros
     - Place
     - Organisation
   * - block buffer
     - 256x64
     - 2 x ``fakeram7_128x64``
     - each partition
     - depth split, one block per bank, read data registered after the bank
       mux
   * - codeword delay buffer
     - 256x32
     - 1 x ``fakeram7_256x32``
     - each partition
     - unchanged shape
   * - output buffers
     - 2 x 256x64
     - 4 x ``fakeram7_128x64``
     - top
     - depth split, one bank per channel

This gives 3 macros per partition and 4 at the top, 16 in all. In each
output pair, the even slot belongs to the first channel and the odd slot to
the second, and a read takes a slot that its writer does not use, as in the
shared 256x64. Each macro is reached only through a wrapper (``sram_128x64``,
``sram_256x32``). The pre-change form of each logical memory, one 256x64,
is kept as a simulation-only variant, and the bench shows the same latency
and throughput on both.

``fakeram7_128x64`` ships no simulation model, and the kit's model of
``fakeram7_256x32`` ORs a write into the old word, so the project keeps its
own model of each. Both macros have only a typical Liberty view and are
derated by 10%. Their clock to output is 218 ps, and setup and hold are
50 ps.

Resets
------

Each clock domain has its own reset input. ``core_rst_n`` and ``ring_rst_n``
pass through a two-stage synchronizer of flip-flops without reset, for
assertion and release alike, and a register behind it drives every reset and
clock-gate enable of the domain. Every flip-flop has a synchronous reset or
none. A reset pulse must last at least three cycles of its clock, with the
clock running. At power-up both resets must be asserted together, and each
must be held until the other domain's reset has acted (three cycles of that
domain's clock), because the configuration transfer and the counter snapshot
start from the state of both sides.

Counted from the first rising edge E at which ``core_rst_n`` is sampled high,
the top's core logic runs from edge E + 3 and the channels' logic from edge
E + 4. A channel's port register samples ``eq_valid`` at every edge, in reset
too, so a chip sampled at edge E + 4 starts a packet when ``eq_valid`` was
low at edge E + 3 and ``cfg_valid`` is high. ``ring_rst_n`` is treated alike
in the ring domain, whose logic runs from edge E + 3 of ``ring_clk``.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``core_rst_n`` alone
     - Every channel, descrambler, output bank and the host slice are
       cleared, counters included; packets in flight are lost and
       ``host_valid`` falls. The ring keeps its mode and seed registers and
       its last counter snapshot. The configuration transfer restores each
       channel's mode and seed within 128 core cycles, and until then the
       channel drops packet starts.
   * - ``ring_rst_n`` alone
     - Mode and seed return to their reset values, the counter snapshots to
       zero, and ``ring_out_valid`` falls. A run of ring words that goes on
       through the release is passed on unchanged to its end (interface
       manual, Ring). Decoding goes on. The transfer
       carries the reset values to the core side within 128 core cycles, and
       packets that start before then may take either setting.

No port accepts a transfer while the logic behind it is in reset.

Clocks and test
---------------

``core_clk`` enters at the north centre. The top's tree runs along its band
and reaches each partition's clock pin, and the top's registers are balanced
to the partition's insertion delay from its timing model. ``ring_clk`` clocks
only the ring node, its port registers at the west and east ends and the
ring side of the crossings.

Both sides of the partition boundary count their port delays from their own
mean clock arrival. The top gives its inputs a minimum delay of 0 ps. The
partition gives its ``eq_*`` and ``scan_in*`` inputs -25 ps, which covers the
derate of the top's clock tree ahead of them, and its other inputs 0 ps. A
partition clocked after the top's registers would still lose hold at its
inputs.
Each partition is therefore clocked early, and the gap is limited by the
45 ps that the ``eq_*`` budgets leave between them (500 ps in the partition,
455 ps at the top). The clock targets are:

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
   * - mean arrival at each partition's registers, less the mean at the top's
       own registers and banks, at SS and FF
     - from -45 ps to 0 ps
   * - the partition's insertion delay in its timing model, less the mean
       arrival at its registers in the routed and extracted partition, at SS
       and FF
     - within 5 ps either way
   * - spread of the arrivals at the top's own registers and banks, at SS
     - at most 60 ps

Clock distribution of the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock targets cover the sinks of ``core_clk`` alone. ``ring_clk`` enters
at the west end and gets the tree builder's own tree, with its 5 ns port
budgets. For ``core_clk`` the tree builder is run first and its subtrees
below the clock gates are kept. It hangs the gates on a tree of its own and
leaves the registers that no gate drives 15 to 22 buffers deep, so the top
replaces everything above the gates and above the ungated leaf drivers with
a trunk of its own.

.. list-table::
   :header-rows: 1

   * - Part
     - Design
   * - trunk
     - a one-dimensional H-tree along the middle row of the band, from a
       ``BUFx12`` at the ``core_clk`` pin at the band's centre, splitting
       in two at each level to 8 taps 71.7 um apart; every tap is reached
       through seven ``BUFx12`` and 251 um of wire, with a repeater wherever
       a stretch exceeds 60 um
   * - taps
     - each clock gate that ``core_clk`` feeds, each leaf driver above an
       ungated register and each output bank's driver joins the nearest tap,
       at most 36 um away along the band; a tap drives at most 20 loads
       (the two centre taps carry the descramblers, the reassembly and the
       host registers), and a tap left without a load is removed
   * - partitions
     - their own trunk from the ``core_clk`` pin along the band's second row
       (a buffer at the centre, one halfway to each pair and one midway
       between the two pins of each pair), then one ``BUFx12`` at a
       partition pin for each round in which its registers are more than
       12 ps before the top's mean at SS, taken out again if it leaves them
       less than 2 ps before the mean at FF
   * - gate branches
     - as built by the tree builder below each gate; a gate gets a chain of
       ``BUFx2`` at its clock pin that brings its latest leaf to the target
   * - leaves
     - every leaf (the registers on one clock net) more than 8 ps before the
       target gets a chain of ``BUFx2`` ahead of its driver, one for each
       full 25 ps of the gap and at least one, in rounds until none is
       early; where the driver is a gate or also feeds a buffer or a gate,
       a ``BUFx4`` chain goes between the driver and the leaf's registers
   * - banks
     - balanced like a leaf to 30 ps before the target, because their write
       data inputs need about 50 ps of hold and the registers that launch
       them have setup to spare
   * - layers
     - clock nets on M4 to M7, estimated as M5 at the clock stage
   * - balance on the route
     - after detailed routing, two passes, each on the parasitics extracted
       from the routed wires in a session of its own; a pass that finds the
       spread within 55 ps and every partition 1 to 43 ps before the top's
       mean at both corners changes nothing; otherwise, where the spread
       exceeds 55 ps, the target is the latest routed leaf and every leaf
       and bank more than 10 ps early gets the nearest whole number of
       ``BUFx2`` (19 to 20 ps each at SS once routed); within 55 ps the
       leaves stay as they are, since padding them raises the top's mean
       and moves every partition earlier against it; a partition more
       than 40 ps early at SS and more than 13 ps early at FF gets a
       ``BUFx2`` at its pin, and a partition after the top's mean at either
       corner gives back the ``BUFx12`` that the clock stage put at its pin;
       only the nets that changed, and the nets of the
       cells within half a micron of each new cell, are routed again

The target is the latest leaf on the trunk at SS, so the balance only adds
delay, and a leaf that ends after the target never becomes a new target at
the clock stage. The insertion delay that the balance adds stays inside the
top's register window, which the partitions bound from below: their
registers come 222 ps after their pins at SS, and their own trunk reaches
the pins at about 190 ps. The spread is judged at SS and the FF spread is
reported beside it.

The route-stage balance exists because neither the clock stage's estimate
nor the global route predicts the routed wires of a trunk. In release 1.0
the four partitions were within 1 ps at the clock stage and 11 ps apart once
routed.

Clock gates are not moved or cloned. Below a gate the tree builder's own
subtree keeps its registers within 10 ps of each other where they lie within
50 um, and the three gates whose registers span 100 to 156 um (the lane 0
descrambler's two and the lane 2 word assembler's) are evened out at their
leaves.

Clock gates are ``ICGx1_ASAP7_75t_L`` behind the ``clock_gate`` wrapper, with
the test enable on ``scan_en``. The RS stages are gated while idle, and so
are the wide registers that hold a value for many cycles.

Scan is mux-D with SDFH flip-flops, full scan in both domains. A chain stays
within one clock domain, so no lockup latch is needed, and no chain ends on a
synchronizer's first stage. Each partition has eight chains that enter on
its west edge and leave on its east edge, and the top strings each chain
through the four partitions in turn. The top adds two core chains and one
ring chain, so ``rsd_top`` has 11 chains.

.. list-table::
   :header-rows: 1

   * - Top chain
     - Path
   * - ``scan_in[c]``, c = 0 to 7
     - partition chain c of ``u_channel0`` to ``u_channel3``
   * - ``scan_in[8]``, ``scan_in[9]``
     - top core registers
   * - ``scan_in[10]``
     - ring registers

Crossings
---------

.. list-table::
   :header-rows: 1

   * - Crossing
     - Scheme
   * - resets
     - two-stage synchronizer in the receiving domain
   * - mode and seed, ring to core
     - transfer register loaded while the handshake is idle, request toggle
       synchronized into the core domain, data taken when the toggle is seen
   * - counter snapshot, core to ring
     - snapshot register loaded while the handshake is idle, request toggle
       synchronized into the ring domain
   * - acknowledge toggles
     - two-stage synchronizer

The transfer and the snapshot repeat continuously. A round takes about four
ring cycles and three core cycles.

Floorplan
---------

The outline is long and narrow, about 6:1, between the equalizer to the
south and the host bridge to the north. The partitions sit in a row along
the south edge, all R0, with plain channels of at most 12 um between them.
A band along the north edge holds the output banks, each above the east half
of its partition, the descramblers, the reassembly and host registers at the
centre and the ring node.

The first synthesis gives 24,152 cells (3,169 um2) for the partition at
P = 4 and 6,644 cells (2,374 um2, memories included) for the top's own logic,
so the design holds 30,796 unique cells and about 103,000 placed. P = 4 is
kept because it lies nearest the planned 24,000 cells a partition. The top's
own logic synthesizes to 6,734 standard cells with every function in place,
besides the four banks and the four partitions, a third below the first
estimate of 10,000 cells. Its planned size is therefore 6,734 cells, and no
logic is added to reach the estimate.

The partition core counts the cells and the three macros (1,073 um2 by their
LEF outlines) at 54% starting utilization: (3,169 + 1,073) / 0.54 = 7,855 um2,
or 130.5 x 60.2 um, and its die is 132.7 x 62.4 um. The top places four such
dies with plain channels of 10.7 um between them, so it is 577.2 um long.
Its height is the partition's 62.4 um, the band of 24.8 um (set by the
21.6 um height of an output bank and its halos) and the margins, 91.5 um in
all, which gives 6.3:1. The top's own cells fill about a tenth of the band's
rows.

.. list-table::
   :header-rows: 1

   * - Level
     - Placement
   * - ``rsd_channel``
     - block buffer banks stacked on the west edge (MY, pins east), delay
       buffer on the east edge (R0, pins west), logic from west to east with
       the riBM array across the middle
   * - ``rsd_top``
     - partitions along the south edge, output banks in the north band above
       the east half of each partition, host port at the north centre

Partitions route signals on M1 to M6 and the top on M1 to M7. M8 and M9
carry power. The partition grid has M1 and M2 rails and M5 and M6 straps,
with its supply pins on M6. Because M6 and M8 both run east to west, the top
joins the partitions' M6 pins to M8 through vertical M7 straps over the
partitions and the band, and M9 lies above. A pair of M7 straps takes
1.49 um of every 5.4 um, about 28% of the top's M7 tracks.

Outline at RTL freeze
---------------------

The RTL is frozen at the sources of commit ``8ae7ccf``. From then on an RTL
change needs a reason from a report, a review finding or a failing test,
named in its commit. The outlines that the frozen RTL gives at 54% starting
utilization in the partition are:

.. list-table::
   :header-rows: 1

   * - Level
     - Core (um)
     - Core (um2)
     - Die (um)
     - Die (um2)
   * - ``rsd_channel``
     - 130.52 x 60.21
     - 7,858.5
     - 132.68 x 62.37
     - 8,275.1
   * - ``rsd_top``
     - 573.70 x 92.34
     - 52,975.1
     - 577.15 x 94.50
     - 54,540.9

The top's outline grew by 2.97 um after the freeze, for the south strip of
three rows that holds the ``eq_*`` input buffers and their hold buffers,
with the partitions' 2 um halo above it.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget
   * - top ``eq_*``
     - input delay 455 ps
   * - top ``host_*``
     - input and output delay 570 ps
   * - top ``ring_in_*``, ``ring_out_*``
     - half the ring period, 5 ns
   * - partition ``eq_*``
     - input delay 500 ps, the top's 455 ps plus its short route
   * - partition ``cfg_*``, ``core_rst_n``
     - input delay 568 ps, half the period
   * - partition ``dec_*``
     - output delay 682 ps, 60% of the period

Port delays count from the mean clock arrival at the registers. Every
partition port but ``core_clk`` and ``scan_en`` is registered inside the
partition.

The riBM iteration is the longest loop. Clock to output, the discrepancy
broadcast to 25 elements (about 400 loads), a GF(256) multiply, an add and
the update mux fit in 1136 ps less 34 ps of uncertainty and 5% derate. The 16
iterations lie inside the latency bound, so the loop cannot be pipelined.
The block buffer read (218 ps plus 10% derate, the bank mux and a register)
fits in one cycle.

Power
-----

Static IR drop is at most 1.0% in each partition and 2.0% at the top, so
that the two add to at most 3%. Each SRAM macro is counted at 5 mW. The top
carries every partition's current and its own, so it takes the larger
share.

Verification
------------

The reference model in ``model/`` (Python, standard library only) holds a
transmitter and a decoder of the channel and the top. The transmitter writes
the bench's stimulus and expected host stream into ``tests/cases/``. The
self-checking bench ``rsd_tb`` drives all four channels, the host port and
the ring, and compares every host word with the expected stream. Its runs
are listed in the bench's own plusargs, and the sustained workload prints
``FIGURE chips_per_cycle`` (input chips taken per cycle, the least over the
channels), only when every decoded byte matched.
