Galatea-MSR specification
=========================

Galatea-MSR rebuilds the video streams of one captured DisplayPort 2.1 UHBR20
main link, four lanes at 20 Gb/s, for the trigger and capture block of a
protocol analyzer. The analyzer ASIC carries two instances, one for each
direction of its pass-through. The block is one flat ASAP7 level,
``galatea_msr``, clocked by ``cclk`` at 1.125 GHz. Data flows west to east:
lanes enter on the west edge, pixels and events leave on the east edge, and
control, timestamp, clocks and resets come from the north.

The ports, registers and output formats are given in the interface
description (Galatea-MSR interface, all sections). This document gives the
link format, the units and their pipeline, the memories, clocks, resets,
floorplan and the budgets behind them.

Design parameters
-----------------

.. list-table::
   :header-rows: 1

   * - parameter
     - value
     - note
   * - ``STREAM_COUNT``
     - 4
     - two to four are legal; five macros and one set of contexts per stream
   * - core clock
     - 888.8 ps (1.125 GHz)
     - ``cclk``
   * - lane clock
     - 1600 ps (625 MHz), data on both edges
     - ``lclk0`` to ``lclk3``, one per lane
   * - fabric clock
     - 4000 ps (250 MHz)
     - ``hclk``
   * - link rate
     - 0.5556 link words per core cycle
     - 625 / 1125; a full link occupies 56% of core cycles
   * - lane skew
     - at most 16 lane words between the earliest and latest lane
     - the lane FIFO holds 32
   * - delay
     - 32 to 120 core cycles
     - one value for all streams
   * - latency
     - at most 13 + delay core cycles
     - see Latency below

The stream count was chosen from the first full synthesis (run ``synth-1``
in the run table), which gave these counts with the flow's synthesis script
at the slow corner:

.. list-table::
   :header-rows: 1

   * - ``STREAM_COUNT``
     - cells
     - buffers among them
     - cell area, macros included (um2)
     - macros
   * - 2
     - 59,740
     - 6,290
     - 10,786
     - 14
   * - 3
     - 64,469
     - 7,127
     - 12,847
     - 19
   * - 4
     - 72,087
     - 9,111
     - 15,157
     - 24

No count comes within 20% of the planned 48,000 cells. Two streams come
nearest, but they cannot carry the worst sustained case of four streams at 6
bits per component, and the floorplan and the macro count are planned for
four. We keep ``STREAM_COUNT`` at 4 and list the excess of cells as an open
item; the link side and the output bus, which do not scale with the stream
count, hold about 47,000 of the cells (each stream adds about 6,200).

Link format
-----------

Each lane delivers 17 bits on each edge of its forwarded clock: ``data[15:0]``
and a control flag in bit 16. A lane word is one lclk cycle, the half
captured on the rising edge first. A link word is the four lane words of one
lclk cycle after deskew: eight 17-bit symbols. Symbol ``i`` (0 to 7) comes
from lane ``i / 2``, rising half for even ``i`` and falling half for odd
``i``, and its data bits stand at ``[16*i+15:16*i]`` of the 128-bit link
word.

A symbol with the control flag clear is a data symbol. With the flag set,
``data[7:0]`` is a code and ``data[15:8]`` its argument:

.. list-table::
   :header-rows: 1

   * - code
     - name
     - argument
     - meaning
   * - ``0xBC``
     - BS
     - ignored
     - block start; in the rising half of every lane of word 0 of a transport packet
   * - ``0x1C``
     - BLS
     - bit 0: vertical-blanking flag (VB)
     - blanking start, ends the active part of a line
   * - ``0x3C``
     - BLE
     - ignored
     - blanking end, starts the active part of a line
   * - ``0x5C``
     - SPS
     - ``[3:0]`` length minus one in code words, ``[7:4]`` packet type
     - secondary-packet start
   * - ``0x7C``
     - SPE
     - ignored
     - secondary-packet end
   * - ``0x9C``
     - FS
     - ignored
     - fill start; data symbols up to FE are stuffing
   * - ``0xFC``
     - FE
     - ignored
     - fill end

Any other code, a BS anywhere but the rising halves of word 0, or a control
flag in the falling halves of word 0 is a symbol error. It is counted in
``LINK_ERRORS`` and otherwise ignored.

Transport packets
~~~~~~~~~~~~~~~~~

A transport packet is 64 link words. Word 0 carries BS in the rising half of
every lane; its falling halves carry the packet header, which the block does
not interpret. Words 1 to 63 are time slots 1 to 63. The allocation table
gives each stream one contiguous run of slots, a start slot and a count, as
DisplayPort allocates time slots. A stream with a count of zero owns no slot,
and a slot that no stream owns is ignored.

A table is legal when every run with a non-zero count has a start of 1 or
more and ends at slot 63 or before, the runs do not overlap, every stream at
or above ``STREAM_COUNT`` has a count of zero, every format code is defined
and the delay is within 32 to 120. A commit of an illegal table is refused
with an error status, and the old table stays active. A commit that changes
the delay while the active configuration has the output enabled is refused
in the same way. An accepted table becomes active at the start of the next
transport packet, that is, for the first word 0 that reaches the slot lookup
after the core has accepted the commit.

Stream symbols
~~~~~~~~~~~~~~

Every symbol of a slot belongs to the slot's owner. Each stream keeps four
state bits: active (inside the active part of a line), packet (inside a
secondary packet), fill and seen (active pixels seen since the last frame
end). All four are clear after reset and after a loss of alignment. The
symbols of a word are taken in order:

.. list-table::
   :header-rows: 1

   * - symbol
     - action
   * - FS, FE
     - set or clear fill
   * - BLS
     - if active: clear active, and the line ends. Then, if VB is set and
       seen is set: clear seen, and the frame ends
   * - BLE
     - if not active: set active, and a line starts. A line that starts with
       seen clear is the first line of a frame, and its pixels start the
       frame CRC afresh
   * - SPS
     - if neither active nor packet: set packet, and a secondary packet
       starts. Otherwise a symbol error
   * - SPE
     - if packet: clear packet, and the packet ends. Otherwise a symbol error
   * - data
     - dropped if fill is set; a pixel symbol if active (seen is set);
       a packet symbol if packet is set; dropped otherwise

So a frame ends at the first BLS with VB set that follows active pixels.
Later blanking lines of the same vertical blanking end nothing, and the CRC
restarts with the next line. A word holds at most one BLS or BLE and at most
one SPS or SPE of its owner. A stimulus that breaks this rule leaves the
behaviour undefined.

Pixels
~~~~~~

The pixel symbols of one line, data bit 0 first, form the line's bit stream.
With ``bpc`` bits per component (6, 8, 10, 12 or 16) a pixel takes
``3 * bpc`` bits. Pixel ``k`` of the line takes bits ``[3*bpc*k, 3*bpc*(k+1))``
and its component ``c`` (0, 1 or 2) the ``bpc`` bits from
``3*bpc*k + bpc*c``. For RGB the components are R, G and B; for YCbCr 4:4:4
they are Cr, Y and Cb. Bits that are left over at the end of a line, fewer
than one pixel, are discarded and counted in ``LINK_ERRORS``. A line's bit
stream is continued across transport packets: the bits of an incomplete pixel
stay in the stream's context until its next run.

Frame CRC
~~~~~~~~~

Each stream has one CRC-16 for each component, with polynomial
x^16 + x^15 + x^2 + 1, initial value zero, no reflection and no final
inversion. Each pixel feeds each component's CRC with the component as a
16-bit value, right-aligned and zero-extended, most significant bit first.
The CRCs restart at the first line of a frame and are reported at the frame
end, in the event and in the stream's CRC registers.

Secondary packets
~~~~~~~~~~~~~~~~~

A secondary packet is a run of RS(15,13) code words over GF(16), with
primitive polynomial x^4 + x + 1 and ``a`` a root of it. A code word is 15
nibbles ``c0`` to ``c14`` and is sent as four data symbols, nibble ``4*j + k``
in bits ``[4*k+3:4*k]`` of symbol ``j``. The sixteenth nibble is sent as zero.
Nibbles ``c0`` to ``c12`` are payload and ``c13``, ``c14`` parity, chosen so
that both syndromes ``S0 = sum(c_i)`` and ``S1 = sum(c_i * a^i)`` are zero.

The decoder corrects one nibble in each code word:

- Both syndromes zero and the sixteenth nibble zero: no error.
- Both non-zero and the sixteenth nibble zero: ``S1 / S0 = a^p`` gives the
  position ``p`` (0 to 14), and ``S0`` is added to nibble ``p``. The word
  counts as corrected.
- One syndrome zero and the other not, or the sixteenth nibble non-zero:
  the word is uncorrectable. Its payload is stored as received and it counts
  as uncorrectable.

A full-length code has a valid position for every ratio of non-zero
syndromes, so most double errors are miscorrected without a flag. Only the
cases above are flagged; the reference model decodes the same way.

The packet's length ``N`` (1 to 16 code words) and type come from the SPS
argument. The packet store receives a header entry and the payload: the
``52 * N`` payload bits, code word 0 first and nibble ``c0`` lowest, cut into
``ceil(52 * N / 64)`` 64-bit entries, the last one zero-padded. The header
is written last, into the entry reserved for it at the SPS.

- If SPE arrives before ``N`` whole code words, the packet is truncated: the
  received whole code words are stored, a partial code word is discarded, and
  the header's length field gives the code words received.
- Packet symbols after the ``N``-th code word, before SPE, are ignored, and
  the header's overlong flag is set.
- At the SPS the store must have ``1 + ceil(52 * N / 64)`` free entries.
  Otherwise the packet is dropped whole, the stream's drop count is
  incremented and a drop event is sent.
- A loss of alignment abandons a packet in progress. Its space is released
  and nothing is committed.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - clock
     - job
   * - lane capture (x4)
     - ``msr_lane_capture``
     - lclkN
     - DDR capture at the pins, lane word, FIFO write side
   * - lane FIFO (x4)
     - ``msr_lane_fifo``
     - lclkN, cclk
     - one ``fakeregfile_32x46`` with 6-bit Gray pointers
   * - aligner
     - ``msr_aligner``
     - cclk
     - deskew on BS, word-count and marker checks, slot counter, two-bank
       allocation table (``msr_slot_table``), read credit
   * - slot demux
     - ``msr_slot_demux``
     - cclk
     - symbol classification and compaction
   * - packet decoder
     - ``msr_packet_decoder``
     - cclk
     - two RS(15,13) decoders, payload packing, write buffer
   * - packet store (xS)
     - ``msr_packet_store``
     - cclk
     - one ``fakeram7_128x64`` per stream, shared with AHB reads
   * - pixel unpacker
     - ``msr_unpacker``
     - cclk
     - one shared funnel, four pixels per cycle, per-stream contexts
   * - frame CRC
     - ``msr_frame_crc``
     - cclk
     - CRC-16 per stream and component, four pixels per cycle
   * - delay rings (xS)
     - ``msr_delay_ring``
     - cclk
     - four ``fakeregfile_128x64`` per stream, one per 64-bit slice
   * - output stage
     - ``msr_output_stage``
     - cclk
     - slice OR and the east registers
   * - event queue
     - ``msr_event_queue``
     - cclk
     - link, frame, packet and configuration events onto ``evt_data``
   * - core registers
     - ``msr_core_regs``
     - cclk
     - commit check, active configuration, status, store window access
   * - AHB registers
     - ``msr_ahb_regs``
     - hclk
     - AHB-Lite slave, shadow configuration, core access handshake

Lane capture and FIFO
~~~~~~~~~~~~~~~~~~~~~

The 17 lane pins are captured on both edges by 34 flops that sit next to the
pins. At each rising edge the lane word register takes the rising-edge half
and the falling-edge half that followed it, and the FIFO is written with the
two halves and a 12-bit write-side word count (46 bits). The count advances
for every lane word, written or not. A word that finds the FIFO full is
dropped, so a lost word shows in the core domain as a gap in the count,
without a separate flag crossing.

The FIFO pointers are 6-bit Gray codes, each passed to the other side by a
two-flop synchronizer. While a lane domain is in reset it writes nothing,
and the core holds that FIFO's read pointer and its copy of the write pointer
at zero. The lane's reset state reaches cclk by a two-flop synchronizer, so
that a lane clock that stops during ``rst_n`` cannot leave stale words behind
(see Resets).

Aligner
~~~~~~~

After reset and after a loss of alignment the aligner hunts. It reads each
lane on its own and drops every word until the word at the head of each
lane FIFO carries BS in its rising half. When all four heads carry BS, the
aligner locks, sends a lock event and treats these four words as word 0 of a
transport packet. While locked it reads the four FIFOs together and checks
every link word:

- each lane's word count is one more than that lane's previous count;
- the rising halves of all lanes carry BS in word 0 and in no other word.

A failed check discards the word, sends a loss event with the lanes that
failed, counts the loss in ``LINK_ERRORS``, clears every stream's state and
returns to the hunt. Lanes skewed by up to 16 lane words lock. A lane that
has held a BS at its head for 48 core cycles while another lane has found
none drops that word and hunts on. Without this, lanes that start on either
side of a BS would lock one transport packet apart, overflow and lose
alignment again and again. A legal skew waits about 29 cycles, and lanes a
transport packet apart wait at least 86. Skew beyond 16 lane words is outside
the specification; BS carries no packet number, so skew of a whole transport
packet cannot be seen.

Nothing after a FIFO read stalls. The aligner reads a link word only when
both consumers have room for it: the unpacker's credit, counted in bits, and
the packet store's write credit.

- The pixel credit (``msr_pixel_credit``) counts in bits of each stream's
  format. It runs a copy of the unpacker's schedule six cycles ahead of the
  unpacker, taking every admitted slot word as 128 pixel bits of its owner's
  format, so that it never counts less work than the real data brings. A word
  is admitted only if the copy sends its last pixel within two cycles of the
  word's arrival. The copy's output cycles are passed to the unpacker as
  grants: in a granted cycle the unpacker sends a word, a short one where the
  real data has fewer whole pixels than the copy assumed, so the unpacker
  never falls behind its copy. The copy counts whole bits, so nothing drifts
  over time.
- The packet credit (``msr_packet_credit``) counts bits of the write buffer,
  which holds 40 entries (2,560 bits). Each admitted slot word charges 104
  bits, the payload of eight packet symbols, and 128 more that cover a
  header entry and the last entry's padding in case the word holds an SPS.
  At compaction every symbol that is not a packet symbol returns 13 bits, and
  the 128 return unless the word holds an SPS. Each entry written to a store
  returns 64, and the decoder returns every bit it discards (truncated,
  overlong, dropped and abandoned packets). The buffer was sized on the
  heaviest case, four streams of back-to-back 16-code-word packets on every
  slot: 24 and 36 entries let the lane FIFOs overflow there, 40 do not.

Header words and unowned slots charge nothing.

Throughput
~~~~~~~~~~

The worst sustained case is four streams at 6 bits per component. With runs
of 16, 16, 16 and 15 slots a transport packet carries 63 x 128 = 8,064 pixel
bits, 448 pixels of 18 bits. Runs end every 16 slots, so each stream ends
with a short word: 29 + 29 + 29 + 27 = 114 output words, against 115.2 core
cycles per transport packet (64 x 1.8). The margin is 1.2 cycles, 1%. Equal
runs of 16 slots for four streams do not fit in 63 slots, and four runs of
15 slots give 108 words. The sustained test runs the 16, 16, 16, 15 case.

At 8 and 10 bits per component a link word gives 5.3 and 4.3 pixels, so
under two output words, and the unpacker keeps up with room to spare.

A secondary packet from a backlog brings 104 payload bits per link word,
1.6 store entries, into one write port per cycle. The write credit stalls the
aligner, and the backlog waits in the lane FIFOs. At the link rate a packet
brings 0.9 entries per cycle.

Latency
~~~~~~~

Latency is counted for each pixel from the FIFO read of the link word that
completes it to the ``pix_data`` register, in core cycles. Every word
carries the timestamp sampled at the FIFO read of the link word that
completed its first pixel (or, for a word with no pixels, the word that
ended its line). The budget is 13 cycles plus the programmed delay, for every
stream and format:

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - FIFO read, lane word register, marker check
     - 2
   * - link word, slot lookup, symbol classify
     - 2
   * - compaction
     - 1
   * - unpacker wait, worst case
     - 2
   * - funnel (two stages), component extract
     - 2
   * - reserve for the unpacker wait
     - 1
   * - ring write
     - 1
   * - ring read, slice OR, output register
     - 2
   * - total, excluding the programmed delay
     - 13

The funnel's fine shift and the component extract share one stage, so a word
issued by the unpacker in cycle t reaches ``pix_data`` in cycle t + 3 +
delay, and the ring is read at the write pointer less the delay plus two. The
spare cycle covers the rare case in which the unpacker issues a word one
cycle later than its credit copy planned. The testbench measured 10 to 13
cycles plus the delay over all its runs.

The unpacker sends whole pixels in words of four. Whole pixels that are
left over go out as a short word at the end of the stream's run, at a line
end, and whenever they would otherwise wait past the two-cycle limit. Only
the bits of an incomplete pixel stay in the context. The bit-offset update is
a one-cycle loop, because one stream can own consecutive slots; it is a
nine-bit adder and a four-way context select, and nothing more.

Delay rings and output
~~~~~~~~~~~~~~~~~~~~~~

Only one stream owns a link word and the unpacker is shared, so at most one
output word is produced in any cycle. Every stream's ring is written every
cycle at one common write pointer, with a word of zeros when that stream
produced nothing. Every ring is read at the write pointer less the delay.
At most one read word is non-zero, so the 16 read ports reduce to one bus by
an OR, without arbitration. The delay changes only while the output is
disabled, and ``pix_valid`` stays low until every ring entry that is read
has been written since that change or since reset.

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - count
     - ports
     - wrapper
   * - lane FIFO
     - ``fakeregfile_32x46``
     - 4
     - write lclkN, read cclk
     - ``msr_ram_fifo``
   * - delay ring
     - ``fakeregfile_128x64``
     - 4 per stream
     - write and read cclk
     - ``msr_ram_ring``
   * - packet store
     - ``fakeram7_128x64``
     - 1 per stream
     - cclk, single port
     - ``msr_ram_packet``

Every macro has a registered read port (218 ps from clock to data in its
Liberty view) and a setup and hold of 50 ps. The kit's models are missing or
wrong for these macros, so we keep our own simulation models on the LEF's
pin names in ``rtl/models``. The macros have only a typical timing view, so
their paths carry a 10% derate and figures that rest on them are estimates.

Clock gates (``msr_clock_gate``, on the kit's ICG with its test enable on
``scan_en``), the static clock muxes (``msr_clock_mux``) and the
synchronizers (``msr_sync``, ``msr_reset_sync``) stand behind wrappers too.
Sixteen clock gates clock the banks that load on one enable: each of the
unpacker's four arrival-queue entries (333 flops each), its four stream
contexts (139 flops each), and the CRC unit's per-stream state (48 flops)
and per-stream results (64 flops). A gate whose bank has a synchronous reset
is also enabled by the reset.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - setup / hold uncertainty
     - reaches
   * - ``cclk``
     - 888.8 ps (func), 5000 ps (shift)
     - 25 / 8 ps
     - the core, ring and packet macros, FIFO read sides
   * - ``lclk0`` to ``lclk3``
     - 1600 ps, both edges
     - 40 / 8 ps
     - one lane's capture flops and its FIFO write side
   * - ``hclk``
     - 4000 ps
     - 100 / 8 ps
     - AHB registers

There are two modes. In ``func`` the clocks above run. In ``shift``
``scan_mode`` is held at 1, and a static clock mux at the root of every lclk
and of ``hclk`` selects ``cclk``, so every flop runs from the ``cclk`` pin at
200 MHz. ``scan_en`` stays a timed input there, so that capture is timed as
well. The lclk and hclk clocks are not defined in ``shift``, and every port
but ``cclk`` and ``scan_mode`` is timed against ``cclk`` at 40% of the 5 ns
period.

The clocks are mutually asynchronous. Every crossing has one scheme:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - what
     - scheme
   * - lclkN
     - cclk
     - FIFO write pointer, 6-bit Gray
     - two-flop synchronizer, 800 ps datapath bound
   * - cclk
     - lclkN
     - FIFO read pointer, 6-bit Gray
     - two-flop synchronizer, 800 ps datapath bound
   * - lclkN
     - cclk
     - lane reset state
     - two-flop synchronizer
   * - hclk
     - cclk
     - access request (address, write data, kind), shadow configuration
     - held, qualified by a synchronized request toggle
   * - hclk
     - cclk
     - AHB reset state
     - two-flop synchronizer
   * - cclk
     - hclk
     - access response (read data, status)
     - held, qualified by a synchronized acknowledge toggle
   * - cclk
     - hclk
     - core reset state, AHB reset echo
     - two-flop synchronizer
   * - ``rst_n`` pin
     - cclk, lclkN
     - core and lane reset
     - reset synchronizer, asserted at once, released on the clock

ASAP7's scan flops have no asynchronous reset, so every register uses a
synchronous reset. Only the ``rst_n`` synchronizer flops use the
asynchronous-reset flop, and scan mode bypasses them.

Resets
~~~~~~

``rst_n`` is asynchronous and resets the core and the four lane domains.
Everything in those domains returns to its reset state: no stream owns a slot,
the output is disabled, the delay is 64, the aligner hunts, every counter is
zero and every packet store is empty. The AHB shadow registers keep their
values, and the configuration must be committed again.

``hresetn`` resets the AHB domain alone. AMBA releases it on HCLK, so it is
used as a synchronous reset with no release stage and is timed as an AHB
input. A transfer in the first cycle after ``hresetn`` is released is taken
normally. The shadow registers return to their reset values, but the core
keeps its active configuration, and video continues.

Every handshake is put back in step when either side is reset:

- The core's reset state reaches hclk through a two-flop synchronizer. While
  it is set, an access to a core-side register or to the packet store ends
  with the two-cycle ERROR response, and so does an access that was already
  waiting on the core when the core went into reset.
- The AHB reset state reaches cclk through a two-flop synchronizer. While it
  is set, the core cancels a pending request without acting on it and
  returns its acknowledge toggle to the reset value, so that an AHB reset can
  neither commit the cleared shadow registers nor complete a new access with
  an old response. The core echoes that state back, and after ``hresetn``
  the AHB side holds core-side accesses with wait states until the echo has
  risen and fallen and the toggles agree.
- The lanes write nothing while their domains are in reset. Each lane's reset
  state reaches cclk by a two-flop synchronizer, and while it is set the core
  holds that FIFO's read pointer and its copy of the write pointer at zero.
  A lane clock that stops during ``rst_n`` therefore leaves the lane in reset,
  and the first lane clock edges after it returns clear the write pointer
  before the lane leaves reset.

Floorplan
---------

The die is twice as wide as it is high. The core is sized for 53% final
utilization, counted as standard-cell area (taps included, fill and decap
not) plus macro area, over the core area. The macros take 6,350 um2:

.. list-table::
   :header-rows: 1

   * - macro
     - size (um)
     - count
     - area (um2)
   * - ``fakeregfile_32x46``
     - 6.08 x 16.80
     - 4
     - 408.6
   * - ``fakeregfile_128x64``
     - 8.36 x 33.60
     - 16
     - 4,494.3
   * - ``fakeram7_128x64``
     - 16.72 x 21.60
     - 4
     - 1,444.6
   * - total
     -
     - 24
     - 6,347.5

With 48,000 cells of about 0.13 um2 after scan and repair (6,240 um2), the
core needs ``(6,240 + 6,350) / 0.53 = 23,755`` um2, about 218 x 109 um. The
first synthesis gives the real cell area, and the core is resized from it
(see the run table).

- West: the four lane FIFOs stand about 15 um inside the west edge, one
  beside each lane's 18 pins, lane 0 to the south. Their pins face west,
  toward a small fenced region per lane that holds the 34 capture flops next
  to the pins, so the lclk trees stay short and the data wires matched. The
  46-bit read data goes east over the macro.
- Middle: the aligner, slot demux and packet decoder follow from west to
  east. The packet stores sit in a row along the north edge, in facing pairs,
  between the decoder and the AHB logic.
- East: the 16 ring macros stand in two rows of eight, north and south, in
  mirrored pairs that face a vertical channel. Each channel holds one 64-bit
  slice: its four streams' macros, their write data, the slice OR and the 64
  output registers. The stripe between the rows holds the unpacker's last
  stage and the ring write registers. The unpacker and CRC sit just west of
  it.
- Pins: 72 lane pins on the west edge, the AHB, timestamp, clock and reset
  pins on the north edge, the 322 output pins on the east edge (M4 and M6),
  and the 18 scan pins on the south edge.
- Power: M1 rails, straps on M2 to M7 as the grid needs, and a mesh on M8 and
  M9, which carry power only. Signals stay on M1 to M7.

Clock trees
-----------

- ``cclk`` enters at the middle of the north edge. The tree builder uses LVT
  buffers (x4 to x12) in clusters of up to 20 sinks within 40 um, and clock
  wires are estimated on M5. Targets at the slow corner: skew 80 ps,
  insertion 350 ps.
- Macro clock pins are detached before the tree is built. Afterwards each
  macro gets a buffer of its own beside the nearest register leaf buffer,
  driven from that leaf's parent net, so the macro is clocked with the
  registers around it rather than from the separate, earlier tree that the
  tree builder gives macros.
- The tree builder also hangs the clock gates and the scan clock muxes on
  that separate tree. Each of them is moved to a buffer on the register tree
  at the level where the branch behind it ends at the mean arrival of the
  core registers. The lane muxes are the exception described below.
- Each lclk drives a local tree behind its scan mux (AO22, SLVT), with one
  branch for the 34 capture flops and one for the FIFO's ``wclk`` and the
  write-side flops. The kit has no MUX2, so the lane tree's buffers are
  swapped to SLVT after the tree is built. Targets, measured from the pin:
  insertion 120 ps, and a spread of data-minus-clock arrival over the lane's
  34 capture flops of 40 ps.
- In ``shift`` the lane data pins are timed against ``cclk`` with a minimum
  input delay of zero from the mean core arrival. The lane muxes therefore
  take ``cclk`` from the level where the lane flops are clocked 60 ps ahead
  of the core registers in ``shift``. The lane data pins then need no hold
  buffers, which would delay the rising-edge capture flops' data more than
  the falling-edge ones and break the ``func`` capture spread. Only the few
  paths from lane flops into core flops get hold buffers in ``shift``, and
  those are crossings in ``func``.
- ``hclk`` drives the AHB logic at the north, and its scan mux is balanced
  to the mean core arrival like the clock gates.

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - value
     - measured by
   * - ``cclk`` skew, insertion (slow corner)
     - 80 ps, 350 ps
     - own clock report
   * - lclk insertion, capture spread (each lane)
     - 120 ps, 40 ps
     - own per-lane report
   * - Gray pointer bits to the core domain
     - 800 ps, datapath only
     - sign-off timing
   * - outline, utilization
     - 2:1, 53%
     - own floorplan check
   * - signal layers
     - M1 to M7
     - sign-off routing
   * - SLVT share
     - at most 25% of cells
     - own check
   * - static IR drop
     - 2.5% per rail
     - sign-off ir
   * - link words per core cycle, sustained
     - at least 0.55
     - testbench workload run
