Galatea-MSR interface
=====================

This is what is seen at the ports and registers of ``galatea_msr``, with the
stream count ``STREAM_COUNT`` at 4. The link format, the pixel and packet
rules and the CRC are those of the Galatea-MSR specification (Link format).

Ports
-----

Every input is driven by ``BUFx2_ASAP7_75t_L`` and every output sees 4 fF.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - description
   * - ``lclk0`` .. ``lclk3``
     - in
     - 1
     - own
     - west
     - forwarded lane clock, 625 MHz
   * - ``lane0_data`` .. ``lane3_data``
     - in
     - 17
     - lclkN, both edges
     - west
     - ``[15:0]`` symbol data, ``[16]`` control flag; valid from 400 ps
       before to 160 ps after each lclk edge at the pin
   * - ``cclk``
     - in
     - 1
     - own
     - north
     - core clock, 1.125 GHz; 200 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - async
     - north
     - core and lane reset, active low, asserted asynchronously
   * - ``timestamp``
     - in
     - 48
     - cclk
     - north
     - analyzer time, input delay 400 ps
   * - ``hclk``
     - in
     - 1
     - own
     - north
     - AHB clock, 250 MHz
   * - ``hresetn``
     - in
     - 1
     - hclk
     - north
     - AHB reset, active low, synchronous to ``hclk``
   * - ``hsel``, ``haddr[15:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - hclk
     - north
     - AHB-Lite slave inputs, input delay 2.0 ns
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     -
     - hclk
     - north
     - AHB-Lite slave outputs, output delay 2.0 ns
   * - ``pix_data``
     - out
     - 256
     - cclk
     - east
     - pixel word, see Pixel word; output delay 360 ps
   * - ``pix_valid``
     - out
     - 1
     - cclk
     - east
     - ``pix_data`` holds a word in this cycle
   * - ``evt_data``
     - out
     - 64
     - cclk
     - east
     - event word, see Events
   * - ``evt_valid``
     - out
     - 1
     - cclk
     - east
     - ``evt_data`` holds an event in this cycle
   * - ``scan_mode``
     - in
     - 1
     - static
     - south
     - 1 in scan: the clock muxes select ``cclk`` and reset synchronizers are bypassed
   * - ``scan_en``
     - in
     - 1
     - cclk
     - south
     - shift enable
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - 8
     - cclk
     - south
     - scan chains; ``scan_out`` is low in the RTL, and once the chains are
       stitched it carries the last flop of its chain, which is defined
       only in scan mode

``pix_valid`` and ``evt_valid`` are single-cycle qualifiers with no
back-pressure. Both are low while the core is in reset. ``hreadyout`` is
high and ``hresp`` low while ``hresetn`` is asserted.

Pixel word
----------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[48*p+15 : 48*p]``
     - component 0 of pixel ``p`` (R or Cr), ``p`` = 0 to 3, right-aligned
   * - ``[48*p+31 : 48*p+16]``
     - component 1 of pixel ``p`` (G or Y)
   * - ``[48*p+47 : 48*p+32]``
     - component 2 of pixel ``p`` (B or Cb)
   * - ``[239:192]``
     - timestamp of the FIFO read of the link word that completed pixel 0
       (for a word with no pixels, of the word that ended the line)
   * - ``[240]``
     - valid, equal to ``pix_valid``
   * - ``[242:241]``
     - stream
   * - ``[245:243]``
     - pixel count, 0 to 4; pixels at and above the count are zero
   * - ``[246]``
     - line start: pixel 0 is the first pixel of a line. A line with no
       whole pixel gives one word with a pixel count of zero and both line
       start and line end set
   * - ``[247]``
     - line end: the last pixel of a line is in this word or came before it
   * - ``[248]``
     - frame start: set with line start on the first line of a frame
   * - ``[249]``
     - frame end: set with line end when the line ended the frame, or
       alone in a word with a pixel count of zero when the frame ends in
       blanking
   * - ``[250]``
     - YCbCr 4:4:4 (clear: RGB)
   * - ``[253:251]``
     - format code, see ``STREAM_CFG``
   * - ``[255:254]``
     - zero

The pixels of one stream leave in link order. How they are grouped into
words is not fixed: a word holds up to four consecutive pixels of one line,
and a line end or frame end that arrives after its line's last pixel has
left comes in a word of its own, with a pixel count of zero. A receiver
therefore reads each stream as a sequence of pixels and line and frame
boundaries. Words of different streams interleave in the order in which
their slots were read.

Every pixel leaves at most 13 + ``delay`` core cycles after the FIFO read of
the link word that completed it. With ``timestamp`` driven by a count of
``cclk`` edges, a word loaded into ``pix_data`` at the edge numbered ``t``
satisfies ``t - timestamp_field <= 13 + delay``. Words made while the output
is disabled are discarded, and so are words still in the rings when a
disable takes effect.

Events
------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[63:60]``
     - kind
   * - ``[59:58]``
     - stream (zero for link events)
   * - ``[57:0]``
     - by kind, below

.. list-table::
   :header-rows: 1

   * - kind
     - name
     - fields
   * - 1
     - frame end
     - ``[15:0]`` CRC of component 0, ``[31:16]`` component 1,
       ``[47:32]`` component 2, ``[57:48]`` frame count modulo 1024
   * - 2
     - packet stored
     - ``[6:0]`` store address of the header entry, ``[11:8]`` type,
       ``[16:12]`` code words stored, ``[21:17]`` corrected,
       ``[26:22]`` uncorrectable, ``[27]`` truncated, ``[28]`` overlong
   * - 3
     - packet dropped
     - ``[11:8]`` type, ``[16:12]`` announced length, ``[47:32]`` the
       stream's drop count after this drop
   * - 4
     - link
     - ``[0]`` 1 for lock, 0 for loss, ``[7:4]`` lanes whose word count
       failed, ``[8]`` marker check failed, ``[57:10]`` timestamp
   * - 5
     - configuration
     - ``[0]`` 1 when a committed table became active, 0 when a commit was
       refused, ``[57:10]`` timestamp

Events of one kind leave in the order in which they occur. The order between
events of different kinds is free. The event queue holds eight events; an
event that finds it full is dropped and counted in ``EVENT_DROPS``.

Header entry of a stored packet
-------------------------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[3:0]``
     - type
   * - ``[8:4]``
     - code words stored, 1 to 16 (0 for a truncated packet with no whole code word)
   * - ``[13:9]``
     - corrected code words
   * - ``[18:14]``
     - uncorrectable code words
   * - ``[19]``
     - truncated
   * - ``[20]``
     - overlong
   * - ``[31:21]``
     - zero
   * - ``[63:32]``
     - ``timestamp[31:0]`` of the FIFO read of the link word that held the SPS

The payload entries follow the header in store order.

AHB-Lite slave
--------------

The slave takes single 32-bit transfers (``hsize`` = 2) at word-aligned
addresses. ``htrans`` NONSEQ and SEQ are both taken as single transfers,
IDLE and BUSY are answered OKAY with no action. A transfer of another size,
at an unaligned or unmapped address, a write to a read-only register or a
read of a write-only one is answered with the two-cycle ERROR response
(``hreadyout`` low with ``hresp`` high, then both high) and has no effect.

Registers in the AHB domain answer with no wait states. Core-side registers
and the packet store window are reached through a request and acknowledge
handshake, one access at a time, and such an access ends with ERROR while
the core is in reset. It holds ``hreadyout`` low for at most 5 + 14r
``hclk`` cycles, or 12 + 22r for the first one after ``hresetn``, where r is
the core clock period over the ``hclk`` period. With the functional clocks
(r = 0.222) that is 8 and 16 cycles. The longest access is a store window
read that waits four core cycles for the port, and the bound lets each
synchronizer take one cycle more than its two flops.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - domain
     - reset
     - fields
   * - ``0x000``
     - ``ID``
     - RO
     - AHB
     - ``0x4D535231``
     - block identifier
   * - ``0x004``
     - ``CTRL``
     - RW
     - AHB shadow
     - 0
     - ``[0]`` output enable
   * - ``0x008``
     - ``DELAY``
     - RW
     - AHB shadow
     - 64
     - ``[6:0]`` delay in core cycles, 32 to 120
   * - ``0x00C``
     - ``COMMIT``
     - RW
     - AHB
     - 0
     - write ``[0]`` = 1: commit the shadow configuration; read: ``[0]``
       last commit refused, ``[1]`` a commit was accepted since ``hresetn``,
       ``[31:16]`` accepted commits, modulo 65536. ``rst_n`` leaves
       ``COMMIT`` as it is
   * - ``0x010 + 4*s``
     - ``STREAM_CFG[s]``
     - RW
     - AHB shadow
     - 0
     - ``[5:0]`` start slot, ``[13:8]`` slot count, ``[18:16]`` format
       code (0: 6, 1: 8, 2: 10, 3: 12, 4: 16 bits per component),
       ``[20]`` YCbCr 4:4:4
   * - ``0x100``
     - ``STATUS``
     - RO
     - core
     - ``0x00004000``
     - ``[0]`` aligned, ``[1]`` a committed table waits for the next
       transport packet, ``[2]`` active output enable, ``[14:8]`` active delay
   * - ``0x104``
     - ``LINK_ERRORS``
     - RO
     - core
     - 0
     - ``[15:0]`` alignment losses, ``[31:16]`` symbol errors and discarded
       partial pixels, each saturating and each cleared by ``COUNTER_CLEAR``
   * - ``0x108``
     - ``EVENT_DROPS``
     - RO
     - core
     - 0
     - ``[15:0]`` events dropped, saturating, cleared by ``COUNTER_CLEAR``
   * - ``0x10C``
     - ``COUNTER_CLEAR``
     - WO
     - core
     - n/a
     - added in release 1.3; write ``[0]`` = 1: clear ``LINK_ERRORS[15:0]``,
       ``[1]`` = 1: clear ``LINK_ERRORS[31:16]``, ``[2]`` = 1: clear
       ``EVENT_DROPS``; see Counter clear
   * - ``0x140 + 16*s``
     - ``CRC01[s]``
     - RO
     - core
     - 0
     - last frame's CRC, ``[15:0]`` component 0, ``[31:16]`` component 1
   * - ``0x144 + 16*s``
     - ``CRC2[s]``
     - RO
     - core
     - 0
     - ``[15:0]`` last frame's CRC of component 2, ``[31:16]`` frames ended,
       modulo 65536
   * - ``0x148 + 16*s``
     - ``STORE_PTR[s]``
     - RO
     - core
     - 0
     - ``[7:0]`` committed write pointer (address and wrap bit),
       ``[15:8]`` read pointer, ``[31:16]`` packets dropped
   * - ``0x14C + 16*s``
     - ``STORE_RELEASE[s]``
     - RW
     - core
     - 0
     - ``[7:0]`` read pointer: the entries from it up to the write pointer
       hold committed packets, and software moves it to free them
   * - ``0x1000 + 0x400*s + 8*e + 4*h``
     - store window
     - RO
     - core
     - undefined
     - half ``h`` (0: bits ``[31:0]``) of entry ``e`` (0 to 127) of stream
       ``s``'s packet store

``s`` runs from 0 to 3. For a stream at or above ``STREAM_COUNT`` the
core-side registers read zero and its store window answers ERROR. Bits not
listed read as zero, and writes to them are ignored.

Counter clear
~~~~~~~~~~~~~

``COUNTER_CLEAR`` was added in release 1.3. A write clears the counters
whose bits are set in ``hwdata[2:0]``. Bits ``[31:3]`` are ignored, and a
write of zero is a legal write that clears nothing. The per-stream packet
drop counts (``STORE_PTR[31:16]`` and the count carried in kind-3 events)
are not cleared.

The write takes the core handshake as a ``STORE_RELEASE`` write does, with
the same wait bound. It ends OKAY once the core has carried it out, and with
the two-cycle ERROR response while the core is in reset. A read is answered
with ERROR by the AHB side at once, without a request to the core, whether
or not the core is in reset.

The core carries out the write at one ``cclk`` edge, the clearing edge
``c``, at which it also toggles its acknowledge. At ``c`` each selected
counter is loaded with the increment that it would have added at ``c``, in
place of its old value plus that increment. Every count made at ``c`` or
later is therefore kept, and every count made before ``c`` is removed. Each
counter counts an error a fixed number of edges after the unit that detects
it has registered it:

.. list-table::
   :header-rows: 1

   * - counter
     - counts
     - registered at edge ``k`` in
     - counted at
     - kept by a clear at ``c``
   * - ``LINK_ERRORS[15:0]``
     - alignment losses, 0 or 1 per edge
     - the aligner's loss pulse
     - ``k + 1``
     - registered at ``c - 1`` or later
   * - ``LINK_ERRORS[31:16]``
     - symbol errors of one link word, several in one edge, and a
       discarded partial pixel (0 or 1)
     - the slot demux's error count and the unpacker's discard flag
     - ``k + 1``
     - registered at ``c - 1`` or later
   * - ``EVENT_DROPS``
     - events refused by the full queue, 0 to 5 per edge
     - the event queue's refusal register
     - ``k + 2``
     - registered at ``c - 2`` or later

Errors registered earlier are removed. For ``EVENT_DROPS`` this means that
refusals registered at ``c - 2`` are counted at ``c`` and kept, those of
``c - 1`` and ``c`` are added at ``c + 1`` and ``c + 2``, and those of
``c - 3`` and before are cleared. The acknowledge toggled at ``c`` reaches
the AHB side through a two-flop synchronizer on ``hclk``, so every count
that the clear keeps is in its counter before the write's OKAY.

Where requests meet
-------------------

- **AHB write against core update.** No register is written by both sides.
  The shadow configuration is written only by AHB and read by the core only
  while a commit is being taken, during which the AHB side holds every
  further access with wait states. Counters and status are written only by
  the core, and a ``COUNTER_CLEAR`` write acts on the counters only through
  the core access sequence, at a core edge.
- **Commit against the transport packet start.** A commit that the core
  accepts at core edge ``k`` takes effect at the first word 0 whose slot
  lookup comes after edge ``k``; the word 0 already past that stage keeps the
  old table for its whole transport packet. ``STATUS[1]`` is set from the
  accepting edge until that word 0. Commits accepted before the same word 0
  send one configuration event with ``[0]`` = 1 there, and the last one's
  table is used.
- **AHB store read against decoder writes.** The write buffer has the store
  port first. A read that has waited four core cycles takes the port next,
  and the write credit holds the aligner meanwhile, so no packet is lost and
  the read keeps the wait bound above. A read returns the entry as the store
  holds it at that cycle; entries outside the committed region may be in
  the middle of being written.
- **Release against packet commit.** ``STORE_RELEASE`` and the committed
  write pointer are each written by one side. A packet is dropped only if it
  does not fit against the read pointer as the core holds it at the SPS.
- **Delay change against the output.** A commit that changes the delay is
  refused while the active output enable is set. Disable, commit the new
  delay with the output enabled, and ``pix_valid`` stays low until the rings
  hold only words written after the change.
- **Events in the same cycle.** Each goes into the queue; events of one kind
  keep their order, and the order between kinds is free.
- **Clear against an increment.** An increment that falls on the clearing
  edge is kept, and the counter holds that increment afterwards.
  The symbol errors of one link word arrive in one edge and are kept
  together, with a partial pixel discarded in the same edge.
- **Clear of a saturated counter.** A counter at ``0xFFFF`` is cleared in
  the same way, and it saturates again if it counts that far.
- **Clear against a waiting access.** The slave takes one access at a time.
  An access that follows a clear is held with ``hreadyout`` low until the
  clear has been answered, and a read of a cleared counter after the OKAY
  returns what was counted from the clearing edge on.
- **Clear against core reset.** ``rst_n`` clears all three counters by
  itself. A ``COUNTER_CLEAR`` write while the core is in reset, or one that
  is waiting when ``rst_n`` is asserted, ends with ERROR.
- **Clear against AHB reset.** ``hresetn`` alone leaves the counters as
  they are. A clear caught by ``hresetn`` follows the next rule.
- **Reset during a waiting access.** ``rst_n`` during a core-side access
  ends it with ERROR. ``hresetn`` during a core-side access ends it on the
  AHB side, and its response is lost. In the core the outcome depends on
  what comes first. A write that the core carries out before the AHB reset
  state has passed its two-flop synchronizer takes effect. A request that
  is still waiting when that state arrives is cancelled without effect, and
  a read has no effect in either case.

  A write's request is issued at the ``hclk`` edge after the one that
  samples its address phase, unless the slave is still waiting for the
  acknowledge of an earlier access or for the resynchronization after
  ``hresetn``. With the functional clocks, a write whose request the AHB
  side issues at an ``hclk`` edge before the one that samples ``hresetn``
  low is always carried out. The core carries it out at most four core
  cycles (about 3.6 ns) after the request toggle changes. The AHB reset
  state changes one ``hclk`` cycle (4 ns) after the toggle and cannot stop
  the core access sequence sooner than two core cycles after that. At other
  clock ratios either outcome can occur.

  This holds for ``COUNTER_CLEAR``, ``STORE_RELEASE`` and ``COMMIT`` alike.
  The rule is a correction in release 1.3. The interface of earlier
  releases stated that ``hresetn`` cancels a core-side access in the core
  without effect, which is not what the block does for a write that the
  core has already reached.
