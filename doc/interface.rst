Balsas-MOD interface specification
==================================

Balsas-MOD takes mapped DVB-S2X symbols on a 64-bit AXI4-Stream port, builds superframes of the
DVB-S2X Annex E kind around them, scrambles them and resamples them through a two-lane polyphase
shaper. The sample port delivers two complex samples in every clk_core cycle. This document gives
what is seen at the ports and registers, fully enough to build a bit-exact model and a testbench
from. It cites ETSI EN 302 307-1 (DVB-S2, "Digital Video Broadcasting; Second generation framing
structure... Part 1") and ETSI EN 302 307-2 (DVB-S2X, "... Part 2: S2-Extensions"), Annex E
(superframe structure), and types in only the figures that the tests need.

The block has one size parameter, ``TAPS``, the taps per shaper lane (default 18, legal 8 to 18,
even). All examples below use 16.

This is revision 3 of the interface, built by releases 1.4, 2.0 and 2.3. Release 2.0 is the same
interface at either clock below, with the same latency. Release 2.3 carries out each write, and
raises each response, one clk_axi cycle later than the releases before it. Revision 3 adds the
superframe toggle (``STATUS.SF_TOGGLE`` and `Superframe toggle`_), and ``ID`` gives version 3.
Revision 2 (releases 1.2 and 1.3) added spectral inversion (the register ``SPECTRUM`` and
`Spectral inversion`_); in it ``STATUS`` bit 4 reads 0 and ``ID`` gives version 2. Revision 1
(releases 1.0 and 1.1) has no ``SPECTRUM``: its offset ``0x028`` answers DECERR, and ``ID`` gives
version 1. Everything else is the same in all three, and software tells them apart by ``ID``.

Ports
-----

Every functional input is sampled, and every functional output is driven, by a register directly behind
the pin. The two response handshakes (``s_axil_bready``, ``s_axil_rready``) reach their response
registers through one gate, since a registered ready would take a response twice. The scan ports
go straight to the scan chains and clock gates.

.. list-table::
   :header-rows: 1
   :widths: 24 6 10 60

   * - Port
     - Dir
     - Clock
     - Use
   * - ``clk_core``
     - in
     - 
     - core clock, 1.35 GHz (740.7 ps) or, in release 2.0, up to 1.5 GHz (666.65 ps)
   * - ``clk_axi``
     - in
     - 
     - register-port clock (675 or 750 MHz), divided by 2 from ``clk_core`` outside the block, rising edges
       aligned with every second ``clk_core`` rising edge
   * - ``rst_core_n``
     - in
     - async
     - core reset, active low
   * - ``rst_axi_n``
     - in
     - async
     - register-port reset, active low
   * - ``s_axis_tdata[63:0]``
     - in
     - clk_core
     - stream word from the mapper
   * - ``s_axis_tvalid``, ``s_axis_tlast``
     - in
     - clk_core
     - AXI4-Stream valid and frame end
   * - ``s_axis_tready``
     - out
     - clk_core
     - AXI4-Stream ready
   * - ``sample_i0[11:0]``, ``sample_q0[11:0]``
     - out
     - clk_core
     - earlier sample of the pair (lane 0), Q1.11
   * - ``sample_i1[11:0]``, ``sample_q1[11:0]``
     - out
     - clk_core
     - later sample of the pair (lane 1), Q1.11
   * - ``sample_valid``
     - out
     - clk_core
     - the pair is a sample pair
   * - ``sample_sf_start``
     - out
     - clk_core
     - marks one pair per superframe (see `Superframe start marker`_)
   * - ``s_axil_awaddr[11:0]``, ``s_axil_awvalid``, ``s_axil_awready``
     - in/out
     - clk_axi
     - AXI4-Lite write address
   * - ``s_axil_wdata[31:0]``, ``s_axil_wstrb[3:0]``, ``s_axil_wvalid``, ``s_axil_wready``
     - in/out
     - clk_axi
     - AXI4-Lite write data
   * - ``s_axil_bresp[1:0]``, ``s_axil_bvalid``, ``s_axil_bready``
     - out/in
     - clk_axi
     - AXI4-Lite write response
   * - ``s_axil_araddr[11:0]``, ``s_axil_arvalid``, ``s_axil_arready``
     - in/out
     - clk_axi
     - AXI4-Lite read address
   * - ``s_axil_rdata[31:0]``, ``s_axil_rresp[1:0]``, ``s_axil_rvalid``, ``s_axil_rready``
     - out/in
     - clk_axi
     - AXI4-Lite read data
   * - ``scan_en``, ``scan_in[15:0]``
     - in
     - 
     - scan shift enable and chain inputs; ``scan_en`` is 0 in functional operation
   * - ``scan_out[15:0]``
     - out
     - 
     - chain outputs

Symbol stream input
-------------------

Word format
~~~~~~~~~~~

Each stream word carries a 4-bit tag in bits 63 to 60 and three fields of 20 bits.

.. list-table::
   :header-rows: 1

   * - Tag (bits 63:60)
     - Word
     - Bits 59:0
   * - ``0x0``
     - data word
     - three symbols; symbol 0 (first in time) in bits 19:0, symbol 1 in 39:20, symbol 2 in 59:40
   * - ``0x8``
     - frame descriptor
     - frame fields, below
   * - any other
     - reserved
     - dropped and counted (``DROPPED``) where a descriptor is expected

A symbol holds I in its upper 10 bits and Q in its lower 10 bits, each signed two's complement
Q1.9. The value -512 is clamped to -511 in each component as the word enters, so that every later
rotation by a multiple of 90 degrees is exact.

.. list-table:: Frame descriptor fields
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 6:0
     - ``pls_code``
     - the 7-bit PLS code sent in the frame's PL header (MODCOD and type, EN 302 307-1 clause 5.5.2)
   * - 8
     - ``pilots``
     - 1: the frame carries PL pilot blocks
   * - 24:16
     - ``slots``
     - payload length S in slots of 90 symbols, 0 to 511
   * - others
     - 
     - ignored

A frame is sent as its descriptor followed by exactly 30 x S data words (90 symbols are 30 words).
``s_axis_tlast`` is expected on the last data word, and is stored with every word, but framing
follows the descriptor's length. A descriptor with S = 0 makes a frame of a PL header alone.

Write side
~~~~~~~~~~

The frame buffer holds 2,048 words (6,144 symbols) in eight banks, and the assembler holds the next
frame's descriptor beside them, so a stopped modulator takes 2,049 words. A word is taken when
``s_axis_tvalid`` and ``s_axis_tready`` are both high. ``s_axis_tready`` is low while the core is in
reset and while the buffer is full. When the read side uses the bank that a word needs, the read is
served first, because the output never stalls, and the word goes to its bank in the next cycle
without stopping the port. The port takes one word a cycle while the buffer has room.

The write side frames the stream itself. While it expects a descriptor, it drops every word whose
tag is not ``0x8`` and counts it in ``DROPPED``. A descriptor is stored, and the next 30 x S words
are stored as the frame's data whatever their tags. It then expects a descriptor again. After a core
reset, the write side expects a descriptor. A mapper that is not reset with the core can therefore be
in mid-frame, and the rest of that frame is dropped up to the next descriptor, which is stored. A
frame that arrives whole after the reset is kept.

Superframe
----------

Layout
~~~~~~

A superframe is ``SF_BLOCKS`` = L blocks of 1,476 symbols (reset value 415, which gives the 612,540
symbols of EN 302 307-2 Annex E). Each block is 16 capacity units of 90 symbols (symbols 0 to
1,439 of the block) followed by a 36-symbol superframe-aligned pilot field (symbols 1,440 to
1,475). The first eight capacity units of block 0 carry the start of superframe (SOSF, symbols 0 to
269) and the superframe format indicator (SFFI, symbols 270 to 719). Every other capacity unit
carries the PL stream.

.. list-table::
   :header-rows: 1

   * - Block
     - Symbols
     - Contents
   * - 0
     - 0 to 269
     - SOSF
   * - 0
     - 270 to 719
     - SFFI
   * - 0
     - 720 to 1,439
     - PL stream
   * - every block
     - 1,440 to 1,475
     - superframe-aligned pilot field
   * - 1 to L-1
     - 0 to 1,439
     - PL stream

The PL stream is one unbroken sequence of PL frames. It is cut only by the SOSF, SFFI and pilot
fields, so a PL frame can cross a pilot field and a superframe boundary.

Fields
~~~~~~

Every field below is made of symbols with one of the two amplitudes A = 362 (the nearest Q1.9
value to 1/sqrt(2)).

.. list-table::
   :header-rows: 1

   * - Field
     - Length
     - Symbols
   * - pilot symbol, dummy symbol
     - 1
     - I = A, Q = A
   * - SOSF
     - 270
     - chips c(k) for k = 0 to 255 are row ``SOSF_INDEX`` of the 256 x 256 Walsh-Hadamard matrix in
       natural (Sylvester) order, c(k) = parity(SOSF_INDEX AND k); chips 256 to 269 are 0. Each chip is
       sent in pi/2-BPSK with index k.
   * - SFFI
     - 450
     - chip k (0 to 449) is parity(r AND (k mod 256)) with r = 16 x ``SF_FORMAT`` + 15, sent in
       pi/2-BPSK with index k
   * - superframe-aligned pilot field
     - 36
     - pilot symbols
   * - PL header
     - 90
     - the 26 SOF bits followed by the 64 PLSC bits, MSB first, in pi/2-BPSK with index 0 to 89
   * - PL pilot block
     - 36
     - pilot symbols
   * - data payload
     - 90 x S
     - the frame's stored symbols in order
   * - dummy payload
     - 3,240
     - dummy symbols (36 slots)

pi/2-BPSK maps bit (or chip) b with index k to v = +A for b = 0 and v = -A for b = 1, sent as
(I, Q) = (v, v) for even k and (-v, v) for odd k.

The PL header follows EN 302 307-1 clause 5.5.2. SOF is the 26-bit value ``0x18D2E82``. The 7-bit
PLS code b1 to b7 (b1 the MSB) is coded as follows. The 32-bit word y is the sum modulo 2 of the rows
below for each of b1 to b6 that is 1, row 1 for b1. The 64 PLSC bits are then y1, y1 xor b7, y2, y2
xor b7, and so on to y32, y32 xor b7, where y1 is the MSB of y. This sequence is added modulo 2, bit
by bit, to the 64-bit value ``0x719D83C953422DFA``, MSB first.

.. list-table:: PLS code rows
   :header-rows: 1

   * - Row
     - Value
   * - 1 (b1)
     - ``0x55555555``
   * - 2 (b2)
     - ``0x33333333``
   * - 3 (b3)
     - ``0x0F0F0F0F``
   * - 4 (b4)
     - ``0x00FF00FF``
   * - 5 (b5)
     - ``0x0000FFFF``
   * - 6 (b6)
     - ``0xFFFFFFFF``

A data frame is its PL header with the descriptor's ``pls_code``, then the payload of 90 x S
symbols. If ``pilots`` is 1, a PL pilot block follows every 16 slots of payload (1,440 symbols)
unless the frame ends there, so the frame has floor((S - 1) / 16) pilot blocks. A dummy frame is a
PL header with PLS code 0, then 36 slots of dummy symbols and no pilot block (3,330 symbols).

Frame choice
~~~~~~~~~~~~

When a PL frame ends, the assembler starts the next one. It starts a data frame if the buffer holds
a descriptor and at least the first 2,048 symbols of that frame's payload, or its whole payload if
it is shorter (683 words, or 30 x S words if fewer). Otherwise it starts a dummy frame, so that the
buffer can refill. ``FRAMES`` counts data frames and ``DUMMIES`` dummy frames.

If the buffer runs dry inside a data frame, every missing payload symbol up to the frame's stated
length is sent as a dummy symbol, pilot blocks stay in place, and ``UNDERRUNS`` counts the frame
once. A frame is never cut short, so the receiver keeps frame lock. The words of that frame that
were not read are dropped at the write side as they arrive and counted in ``DROPPED``, so that the
next word stored is the next frame's descriptor.

The assembler starts a frame, and reads a word, at most 64 symbols before lane 1's base reaches the
frame's first symbol or the word's first symbol. Where the frame choice or an underrun depends on a
word that arrives from 64 cycles before lane 1's base comes within 64 symbols of that symbol until 64
cycles after the base reaches it, either outcome is correct.

Scrambling
~~~~~~~~~~

Every superframe symbol is scrambled (EN 302 307-1 clause 5.5.4, with the Gold-code generators
restarted at each superframe start). Two generators run, the reference generator and the payload
generator. Both restart at the superframe's first symbol and step once on every superframe symbol
(index i = 0 to 1,476 L - 1). The SOSF, the SFFI and every superframe-aligned pilot field take the
reference generator's output, and every PL stream symbol takes the payload generator's.

Each generator has two 18-bit registers x and y. At the superframe start x is ``SCRAMBLE_REF`` (or
``SCRAMBLE_DATA``) and y is ``0x3FFFF``. For the symbol with index i, the generator's state gives

.. code-block:: text

   zi = x[0] ^ y[0]
   zq = x[4] ^ x[6] ^ x[15] ^ y[5] ^ y[6] ^ y[8] ^ y[9] ^ y[10] ^ y[11] ^ y[12] ^ y[13] ^ y[14] ^ y[15]
   R  = 2 * zq + zi
   x <= {x[0] ^ x[7], x[17:1]}
   y <= {y[0] ^ y[5] ^ y[7] ^ y[10], y[17:1]}

and the symbol (I, Q) is sent as (I, Q) for R = 0, (-Q, I) for R = 1, (-I, -Q) for R = 2 and (Q, -I)
for R = 3. ``0x00001`` as the x state gives the standard's code 0.

Spectral inversion
~~~~~~~~~~~~~~~~~~

Some gateways' upconverters invert the spectrum, and they need the conjugate of the baseband signal.
With the active ``INVERT`` at 1 (register ``SPECTRUM``), every symbol of the superframe is sent as the
conjugate of its scrambled value: the scrambled symbol (I, Q) becomes (I, -Q). The symbol (I, Q) is
then sent as (I, -Q) for R = 0, (-Q, -I) for R = 1, (-I, Q) for R = 2 and (Q, I) for R = 3. The clamp
at -511 keeps the negation exact in Q1.9.

The setting belongs to a superframe. ``INVERT`` is copied into the active configuration with the other
configuration registers, at enable or at the superframe start at which a commit takes effect, and it
holds for every symbol of that superframe: SOSF, SFFI, pilot fields, PL frames and dummy frames
alike. A tap window that spans a superframe boundary therefore holds symbols of both settings, each
with its own. The shaper's coefficients are real, so each lane's I sample is the same as with
``INVERT`` at 0, and its Q sample is the shaper's result for the conjugated symbols, rounded and
saturated as usual. The Z zero symbols after a stop are 0 either way. With ``INVERT`` at 0 every
sample pair, marker and count is that of revision 1.

Symbol stream and stop
~~~~~~~~~~~~~~~~~~~~~~

The scrambled stream s[0], s[1], ... is numbered from the first SOSF symbol after the modulator is
enabled, and s[n] = 0 for n < 0, because enable clears both tap windows. Superframes follow each other
without a gap.

When ``ENABLE`` is cleared, the assembler starts no new data frame. The data frame in progress is
finished, and dummy frames fill the capacity units up to the end of the first superframe that ends
after it, or after the stop when no data frame is in progress (the last dummy frame is cut at that
end). A stop accepted within 64 symbols of a superframe's end may end the stream at that end or at
the next. Z zero symbols follow, Z = TAPS/2 + 2 rounded up
to an even number (10 for TAPS = 16), so that the last superframe symbol passes the window centre.
The stream then ends, and E is its length including the Z zero symbols. E is even, and every
superframe starts on an even index. A stop accepted while lane 1's base is at least 64 symbols
before a PL frame's first symbol is taken at that frame; nearer to it, either outcome is correct.

Shaper
------

Timing NCO
~~~~~~~~~~

The NCO holds ``acc`` (32 bits, 0 at enable) and the active step. In NCO cycle k (k = 0 makes the
first output pair):

.. code-block:: text

   sum0   = acc + step          (34 bits)
   sum1   = acc + 2 * step
   c0     = sum0 >> 32          (0 or 1)
   adv    = sum1 >> 32          (0, 1 or 2)
   phase0 = sum0 mod 2^32
   phase1 = sum1 mod 2^32
   acc   <= sum1 mod 2^32

S(k) counts the stream symbols taken before cycle k, S(0) = 0 and S(k+1) = S(k) + adv(k). Lane 0's
base is B0(k) = S(k) + c0(k) and lane 1's is B1(k) = S(k+1). Lane 1 therefore advances by adv(k)
and lane 0 by c1(k-1) + c0(k), where c1 = adv - c0. At step 0.6 x 2^32 from acc = 0 the first cycles
are:

.. list-table::
   :header-rows: 1

   * - k
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - c0, adv
     - 0, 1
     - 0, 1
     - 0, 1
     - 1, 1
     - 1, 1
     - 1, 2
     - 0, 1
   * - B0, B1
     - 0, 1
     - 1, 2
     - 2, 3
     - 4, 4
     - 5, 5
     - 6, 7
     - 7, 8
   * - rows r0, r1
     - 38, 12
     - 51, 25
     - 63, 38
     - 12, 51
     - 25, 63
     - 38, 12
     - 51, 25

At 1.35 Gbaud and two samples a
symbol the step is 2^31 and one symbol is taken every cycle. Two carries in one cycle need a step
above 2^31. The step is at least 2^24.

Windows and samples
~~~~~~~~~~~~~~~~~~~

Lane L's window in cycle k holds TAPS taps, tap t being s[B_L(k) - 1 - t] (tap 0 is the newest
symbol). The lane reads coefficient row r = phase_L(k) >> 26 from its own coefficient SRAM. Both
SRAMs hold the same table, loaded through the register port. Row r holds TAPS signed 12-bit
coefficients (Q1.11), coefficient t in bits 12t + 11 to 12t.

.. code-block:: text

   sum_I = sum over t of coef[r][t] * I(tap t)        (exact; 22-bit products, 27 bits always suffice)
   sum_Q = sum over t of coef[r][t] * Q(tap t)
   y     = (sum + 256 - (sum < 0 ? 1 : 0)) >>> 9      (round half away from zero, 9 fraction bits)
   y     = min(max(y, -2048), 2047)                   (saturate to Q1.11)

Lane 0 gives ``sample_i0`` and ``sample_q0``, lane 1 ``sample_i1`` and ``sample_q1``.

Output pairs
~~~~~~~~~~~~

A pair is made for every NCO cycle k with S(k+1) <= E, one pair each clk_core cycle with
``sample_valid`` high and no gap, from pair 0 to the last pair. ``sample_valid`` then falls. While
``sample_valid`` is low all four samples and ``sample_sf_start`` are 0. Pair 0 leaves the port at
most 64 clk_core cycles after the write that set ``ENABLE`` was accepted.

The shaper latency from the tap window register to the port register is 6 clk_core cycles, fixed.
The specification's limit is 9.

Superframe start marker
~~~~~~~~~~~~~~~~~~~~~~~

``sample_sf_start`` is 1 in exactly one pair of each superframe: the first pair k in which lane 0's
window holds the superframe's first SOSF symbol at tap TAPS/2 or an older tap, that is the first k
with B0(k) >= p + TAPS/2 + 1, where p is that symbol's index. Lane 0 can advance by two symbols and
skip tap TAPS/2, and the marker still comes in that pair.

Step change
~~~~~~~~~~~

A committed step belongs to the superframe at which the commit takes effect. It is used by the NCO
from pair m + 8 on, where m is that superframe's marked pair. Pairs up to m + 7 use the old step,
and ``acc`` runs on. At enable, the step is used from pair 0.

Register port
-------------

AXI4-Lite
~~~~~~~~~

The register port is a 32-bit AXI4-Lite slave on ``clk_axi`` with one transfer outstanding in each
direction. A write is taken when ``s_axil_awvalid`` and ``s_axil_wvalid`` are both high and no write
response is waiting; ``s_axil_awready`` and ``s_axil_wready`` are then high together for that cycle.
The write is carried out, and judged by the rules under `Refused accesses`_, in the next clk_axi
cycle, so a read taken in either cycle returns the value from before the write.
A read is taken in a cycle in which ``s_axil_arready`` is 1, one or more cycles after
``s_axil_arvalid`` rises, while no read response is waiting. Responses follow in a
later cycle and are held until ``s_axil_bready`` or ``s_axil_rready``. Address bits 1 and 0 are
ignored. Byte lanes whose ``s_axil_wstrb`` bit is 0 keep their old value, and a command bit acts only
if its byte lane is written. The response is OKAY (``0b00``), SLVERR (``0b10``) for a refused access,
which has no effect, or for a coefficient command that a core reset cut short, or DECERR (``0b11``)
for an address that maps nothing.

While the register port is in reset none of ``s_axil_awready``, ``s_axil_wready`` and
``s_axil_arready`` is high, and no response is valid. A request that the master drops at the reset
pin, before its handshake, has no effect and gets no response.

Register map
~~~~~~~~~~~~

Configuration registers (``STEP`` to ``SPECTRUM``) are shadow registers. The core works from
active copies of them, which are loaded at enable and, after a commit, at the next superframe start.

.. list-table::
   :header-rows: 1
   :widths: 10 18 6 14 52

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - ``0x000``
     - ``ID``
     - RO
     - ``0xBA1503xx``
     - bits 31:16 ``0xBA15``, bits 15:8 version 3 (2 in revision 2, 1 in revision 1), bits 7:0 TAPS
   * - ``0x004``
     - ``CONTROL``
     - RW
     - 0
     - bit 0 ``ENABLE``; bit 1 ``COMMIT``, write 1 to request a commit, reads as the pending state
   * - ``0x008``
     - ``STATUS``
     - RO
     - 
     - bit 0 ``RUNNING``; bit 1 ``COMMIT_PENDING``; bit 2 ``CORE_RESET`` (the core is in reset); bit 3
       ``STOPPING`` (``ENABLE`` is 0 and the modulator still runs); bit 4 ``SF_TOGGLE``, reset 0 (see
       `Superframe toggle`_; revision 3 only, 0 before); bits 31:5 read as 0
   * - ``0x010``
     - ``STEP``
     - RW
     - ``0x80000000``
     - NCO step; a write below ``0x01000000`` is refused
   * - ``0x014``
     - ``SF_BLOCKS``
     - RW
     - 415
     - bits 8:0, superframe length L in blocks; a write of 0 is refused
   * - ``0x018``
     - ``SF_FORMAT``
     - RW
     - 0
     - bits 3:0, the format sent in the SFFI
   * - ``0x01C``
     - ``SOSF_INDEX``
     - RW
     - 0
     - bits 7:0, the Walsh-Hadamard row sent as SOSF
   * - ``0x020``
     - ``SCRAMBLE_REF``
     - RW
     - ``0x00001``
     - bits 17:0, the reference generator's x state at the superframe start; a write of 0 is refused
   * - ``0x024``
     - ``SCRAMBLE_DATA``
     - RW
     - ``0x00001``
     - bits 17:0, the payload generator's x state; a write of 0 is refused
   * - ``0x028``
     - ``SPECTRUM``
     - RW
     - 0
     - bit 0 ``INVERT``, spectral inversion; bits 31:1 read as 0. Revision 2 only.
   * - ``0x030``
     - ``FRAMES``
     - RO
     - 0
     - data frames started, modulo 2^32
   * - ``0x034``
     - ``DUMMIES``
     - RO
     - 0
     - dummy frames started
   * - ``0x038``
     - ``UNDERRUNS``
     - RO
     - 0
     - data frames that ran dry
   * - ``0x03C``
     - ``DROPPED``
     - RO
     - 0
     - stream words dropped by the write side
   * - ``0x040``
     - ``COEF_ROW``
     - RW
     - 0
     - bits 5:0, the coefficient row that a command acts on
   * - ``0x044``
     - ``COEF_CMD``
     - WO
     - 
     - bit 0 ``LOAD``: write the staged row into both coefficient SRAMs; bit 1 ``READ``: read the row
       into ``COEF_READBACK``; bit 2 selects the SRAM that ``READ`` reads (0 lane 0, 1 lane 1). Reads as 0.
   * - ``0x080`` + 4i
     - ``COEF_STAGE[i]``
     - RW
     - 0
     - i = 0 to 7, row bits 32i + 31 to 32i; bits at 12 x TAPS and above read as 0
   * - ``0x0C0`` + 4i
     - ``COEF_READBACK[i]``
     - RO
     - 0
     - i = 0 to 7, the row read by the last ``READ``

Bits outside a register's fields read as 0, and writes to them are ignored. Every other offset
answers DECERR (``0x02C`` among them). A write to a read-only register answers SLVERR.

Refused accesses
~~~~~~~~~~~~~~~~

These answer SLVERR and have no effect.

- A write to ``STEP`` below ``0x01000000``, to ``SF_BLOCKS`` of 0, or to a scrambler register of 0.
  A step below 2^24 (more than 256 samples a symbol) could keep a superframe from ending, and with it
  a stop. The value judged is the register's field after the byte strobes are applied, so a write of
  ``0x200`` to ``SF_BLOCKS`` is refused.
- A write to any configuration register while a commit is pending, so that the values sent are the
  values present at the commit.
- ``COEF_CMD`` while the modulator runs (``RUNNING`` is 1) or while the core is in reset.
- A write of ``CONTROL`` with ``ENABLE`` = 1 while ``STOPPING`` is 1.
- A write of ``CONTROL`` or a read of ``FRAMES`` to ``DROPPED`` while the core is in reset.

Enable, commit and stop
~~~~~~~~~~~~~~~~~~~~~~~

Writing ``ENABLE`` = 1 while stopped starts the modulator. The start copies every configuration
register into its active copy, without a commit, and clears a pending commit. The first superframe
then starts with its SOSF.

While running, ``COMMIT`` = 1 requests that the configuration registers be copied at the next
superframe start. ``COMMIT_PENDING`` then reads 1 until that start. A commit accepted while lane 1's
base is at least 64 symbols before a superframe's first symbol takes effect at that superframe, and
one accepted after that superframe's marked pair at the next. In between, either is correct. Lane 1's
base is that of the pair that leaves the port 12 clk_core cycles after the write is taken. The step
then follows `Step change`_.
While stopped, ``COMMIT`` has no effect, and a commit still pending when the modulator stops is
cleared.

Writing ``ENABLE`` = 0 stops the modulator as described under `Symbol stream and stop`_. ``RUNNING``
stays 1 until the last pair has left the port, and ``STOPPING`` is 1 from the write until then.

A ``STATUS`` read sees the cycle in which its sampling cycle begins. ``RUNNING`` rises, and
``STOPPING`` changes, within 4 clk_core cycles after the write that starts or stops the modulator is
taken. Both fall within 6 cycles after the last pair leaves the port. ``COMMIT_PENDING`` falls when
the assembler starts the superframe, at most 64 symbols before lane 1's base reaches its first symbol
and at the latest 4 cycles after its marked pair. ``CORE_RESET`` follows the core reset as it takes
effect and ends.

Superframe toggle
~~~~~~~~~~~~~~~~~

``STATUS.SF_TOGGLE`` lets software see each superframe start go by, for instance to load the next
beam-hopping step one superframe ahead. It is a clk_core register that is inverted in every clk_core
cycle in which ``sample_sf_start`` is 1 at the port, so it changes once per superframe, at each marked
pair. Software that reads ``STATUS`` at least once per superframe counts superframe starts by its
changes.

Cycles are counted as the port shows them: clk_core cycle c is the cycle between two rising edges of
``clk_core`` in which the port registers hold a given pair. A read's sampling cycle is the clk_axi cycle
in which ``s_axil_arready`` is 1. It spans two clk_core cycles, which begin at the same rising edge and
one clk_core period later.

- A ``STATUS`` read returns ``SF_TOGGLE`` with every marked pair counted up to and including the first
  clk_core cycle of the read's sampling cycle. A marked pair in the second clk_core cycle of the sampling
  cycle, or later, is counted by the next read. The delay from a marked pair to a read that counts it is
  thus fixed: the pair's clk_core cycle may be the first of the sampling cycle at the latest.
- The core reset clears ``SF_TOGGLE``. Every ``STATUS`` read that returns ``CORE_RESET`` = 1 returns
  ``SF_TOGGLE`` = 0, and ``SF_TOGGLE`` stays 0 after the core reset until the first marked pair, since
  the modulator is stopped by the reset.
- The register-port reset alone leaves ``SF_TOGGLE`` as it is. No read is taken during that reset, and
  the first read after it returns the toggle by the rule above.
- ``SF_TOGGLE`` holds its value while the modulator is stopped, through a stop and through a restart.
  A start does not clear it.

Apart from ``ID`` and ``STATUS`` bit 4, every pair, marker, count, response and register read is the
same as in revision 2, and the latency, throughput and port timing do not change, apart from the
register port's extra clk_axi cycle in release 2.3.

Coefficients
~~~~~~~~~~~~

A coefficient row is written to ``COEF_STAGE`` and then loaded by ``COEF_CMD.LOAD``, which writes it
into both coefficient SRAMs at ``COEF_ROW`` in one clk_core cycle. ``COEF_CMD.READ`` copies the row at
``COEF_ROW`` of the selected SRAM into ``COEF_READBACK``. The write response of ``COEF_CMD`` comes after
the command has been carried out. If ``LOAD`` and ``READ`` are set in one write, the load comes first
and the readback returns the new row. The SRAMs have no reset, so the table must be loaded after power-up.

Collisions
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - a stream write and a frame-buffer read in the same bank
     - the read is served, and the word is written in the next cycle; ``s_axis_tready`` stays high
   * - a read taken in the cycle in which a write of the same register is taken, or in the next
     - the read returns the value from before the write
   * - a ``STATUS`` read whose sampling cycle meets a marked pair
     - a marked pair in the sampling cycle's first clk_core cycle is counted; one in its second is
       counted by the next read (`Superframe toggle`_)
   * - ``LOAD`` and ``READ`` in one command
     - load, then readback of the new row
   * - a commit taken in the clk_axi cycle in which the assembler starts a superframe
     - the commit takes effect at the following superframe, and so does a new ``INVERT``
   * - ``ENABLE`` = 1 and ``COMMIT`` = 1 in one write while stopped
     - the start copies the registers; the commit has no effect
   * - a configuration write while a commit is pending (``SPECTRUM`` included)
     - SLVERR, no effect; ``SPECTRUM`` keeps its value
   * - a register-port reset during a coefficient command
     - a command whose write was taken is carried out in full with the row staged at that time; its
       response is lost
   * - a core reset during a coefficient command
     - the row is written in full or not at all; the response is OKAY only if the command was carried
       out, and SLVERR if the core reset cut it short or the core was in reset when it was taken. A
       ``LOAD`` alone answers OKAY exactly when its row was written. A ``LOAD`` with ``READ`` cut short
       after its load answers SLVERR with the new row.

Resets
------

Each clock domain has its own reset. ``rst_core_n`` and ``rst_axi_n`` may be asserted at any time,
independently, and are synchronized inside the block. The clocks run through every reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Why
   * - ``rst_core_n``
     - 32 clk_core cycles
     - the synchronizer and the reset copies (5 cycles), then the lane pipeline and the registered hops
       (under 16 cycles), with margin
   * - ``rst_axi_n``
     - 16 clk_axi cycles
     - the synchronizer and the reset copies, and the handshake of a command in flight

A reset takes effect within 4 cycles of its own clock after the pin falls, and ends within 4 cycles
after the pin rises. The first cycle after it ends accepts transfers as usual.

Core reset alone
~~~~~~~~~~~~~~~~

The core stops at once. ``s_axis_tready`` is low, the samples are 0 and ``sample_valid`` is low. After
the reset, ``ENABLE`` is 0, the active configuration has its reset values (``INVERT`` is 0), the frame
buffer is empty, the write side expects a descriptor, the counters are 0 and ``SF_TOGGLE`` is 0. The shadow registers keep their values,
and a pending commit is cleared. The next enable copies the shadow registers as any start does, so
what software reads back is what is sent. The coefficient SRAMs keep their contents. ``COEF_ROW``,
``COEF_STAGE`` and ``COEF_READBACK`` keep their values. The register port goes on working,
``STATUS.CORE_RESET`` reads 1, and the accesses listed under `Refused accesses`_ answer SLVERR.

Register-port reset alone
~~~~~~~~~~~~~~~~~~~~~~~~~

The core keeps running with its active configuration, and the sample stream does not change.
``ENABLE`` keeps its value, since only the core reset clears it. A pending commit is cleared. After the reset every configuration register reads its active value
(the reset loads the shadow registers from the active ones), so a later partial update and commit
changes only what was written. ``COEF_STAGE``, ``COEF_READBACK`` and ``COEF_ROW`` are 0.
``SF_TOGGLE`` keeps its value and goes on toggling.

Both resets
~~~~~~~~~~~

Together they give the power-up state: every register at its reset value, the buffer empty, the
modulator stopped.
