import random
from dataclasses import dataclass, field, replace

# LINK CODES
BS = 0xBC
BLS = 0x1C
BLE = 0x3C
SPS = 0x5C
SPE = 0x7C
FS = 0x9C
FE = 0xFC
KNOWN_CODES = (BS, BLS, BLE, SPS, SPE, FS, FE)
CONTROL = 1 << 16

SLOTS = 64
STORE_DEPTH = 128
STREAMS = 4
DELAY_MIN = 32
DELAY_MAX = 120
DELAY_RESET = 64
BITS_PER_COMPONENT = (6, 8, 10, 12, 16)
BLOCK_ID = 0x4D535231

EVENT_FRAME = 1
EVENT_STORED = 2
EVENT_DROPPED = 3
EVENT_LINK = 4
EVENT_CONFIG = 5


def control(code, argument=0):
    return CONTROL | (argument & 0xFF) << 8 | code


def is_control(symbol, code=None):
    if not symbol & CONTROL:
        return False
    return code is None or symbol & 0xFF == code


# GALOIS FIELD AND RS(15,13)
GF_EXP = []
_value = 1
for _ in range(15):
    GF_EXP.append(_value)
    _value <<= 1
    if _value & 0x10:
        _value ^= 0x13
GF_LOG = {value: power for power, value in enumerate(GF_EXP)}


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return GF_EXP[(GF_LOG[a] + GF_LOG[b]) % 15]


def gf_div(a, b):
    if a == 0:
        return 0
    return GF_EXP[(GF_LOG[a] - GF_LOG[b]) % 15]


def syndromes(nibbles):
    s0 = 0
    s1 = 0
    for position in range(15):
        s0 ^= nibbles[position]
        s1 ^= gf_mul(nibbles[position], GF_EXP[position])
    return s0, s1


def rs_encode(payload):
    """Thirteen payload nibbles in, fifteen code nibbles out."""
    assert len(payload) == 13
    p0 = 0
    p1 = 0
    for position, nibble in enumerate(payload):
        p0 ^= nibble
        p1 ^= gf_mul(nibble, GF_EXP[position])
    c13 = gf_div(p1 ^ gf_mul(p0, GF_EXP[14]), GF_EXP[13] ^ GF_EXP[14])
    c14 = p0 ^ c13
    word = list(payload) + [c13, c14]
    assert syndromes(word) == (0, 0)
    return word


def rs_decode(nibbles):
    """Sixteen received nibbles in; returns (13 payload nibbles, status)."""
    word = list(nibbles[:15])
    s0, s1 = syndromes(word)
    if nibbles[15] != 0:
        return word[:13], "uncorrectable"
    if s0 == 0 and s1 == 0:
        return word[:13], "clean"
    if s0 != 0 and s1 != 0:
        position = GF_LOG[gf_div(s1, s0)]
        word[position] ^= s0
        return word[:13], "corrected"
    return word[:13], "uncorrectable"


def nibbles_to_symbols(nibbles):
    return [sum(nibbles[4 * j + k] << (4 * k) for k in range(4)) for j in range(4)]


def symbols_to_nibbles(symbols):
    return [(symbols[j] >> (4 * k)) & 0xF for j in range(4) for k in range(4)]


# FRAME CRC
def crc16_update(crc, value, width=16):
    for bit_index in range(width - 1, -1, -1):
        feedback = ((crc >> 15) ^ (value >> bit_index)) & 1
        crc = (crc << 1) & 0xFFFF
        if feedback:
            crc ^= 0x8005
    return crc


def _crc16_table():
    table = []
    for byte in range(256):
        crc = byte << 8
        for _ in range(8):
            crc = ((crc << 1) ^ 0x8005 if crc & 0x8000 else crc << 1) & 0xFFFF
        table.append(crc)
    return table


CRC16_TABLE = _crc16_table()


def crc16_bytes(data, crc=0):
    for byte in data:
        crc = ((crc << 8) & 0xFFFF) ^ CRC16_TABLE[((crc >> 8) ^ byte) & 0xFF]
    return crc


# CONFIGURATION
@dataclass
class StreamConfig:
    start: int = 0
    count: int = 0
    format_code: int = 0
    ycbcr: bool = False

    @property
    def bpc(self):
        return BITS_PER_COMPONENT[self.format_code]

    def register(self):
        return (self.start & 0x3F) | (self.count & 0x3F) << 8 | (self.format_code & 7) << 16 | int(self.ycbcr) << 20


@dataclass
class Config:
    streams: list = field(default_factory=lambda: [StreamConfig() for _ in range(STREAMS)])
    delay: int = DELAY_RESET
    enable: bool = False

    def copy(self):
        return Config([replace(stream) for stream in self.streams], self.delay, self.enable)

    def legal(self):
        used = set()
        for stream in self.streams:
            if stream.format_code > 4:
                return False
            if stream.count == 0:
                continue
            if stream.start < 1 or stream.start + stream.count - 1 > 63:
                return False
            run = set(range(stream.start, stream.start + stream.count))
            if used & run:
                return False
            used |= run
        return DELAY_MIN <= self.delay <= DELAY_MAX

    def owners(self):
        table = [None] * SLOTS
        for index, stream in enumerate(self.streams):
            for slot in range(stream.start, stream.start + stream.count):
                if 1 <= slot < SLOTS:
                    table[slot] = index
        return table


# STREAM ENCODER
def pack_pixels(pixels, bpc, rng, extra_bits=0):
    """Pixel symbols of one line, data bit 0 first; returns the symbols and the bits left over."""
    stream_bits = 0
    bit_count = 0
    for pixel in pixels:
        for component in pixel:
            assert 0 <= component < (1 << bpc)
            stream_bits |= component << bit_count
            bit_count += bpc
    if extra_bits:
        stream_bits |= rng.getrandbits(extra_bits) << bit_count
    bit_count += extra_bits
    symbol_count = -(-bit_count // 16)
    pad_bits = symbol_count * 16 - bit_count
    if pad_bits:
        stream_bits |= rng.getrandbits(pad_bits) << bit_count
    assert extra_bits + pad_bits < 3 * bpc
    symbols = [(stream_bits >> (16 * index)) & 0xFFFF for index in range(symbol_count)]
    return symbols, extra_bits + pad_bits


class StreamWriter:
    """Symbol list of one stream; every owned slot word takes the next eight symbols."""

    def __init__(self, rng):
        self.rng = rng
        self.symbols = []
        self.active = False
        self.in_packet = False
        self.line_chunk = -1
        self.packet_chunk = -1
        self.taken = 0
        self.expected_lines = []
        self.expected_packets = []

    def chunk(self):
        return len(self.symbols) // 8

    def random_data(self):
        return self.rng.getrandbits(16)

    def fill(self, length):
        assert length >= 2
        self.symbols.append(control(FS, self.rng.getrandbits(8)))
        self.symbols.extend(self.random_data() for _ in range(length - 2))
        self.symbols.append(control(FE, self.rng.getrandbits(8)))

    def idle(self, length):
        if length <= 0:
            return
        if self.active or self.in_packet:
            self.fill(max(length, 2))
        else:
            self.symbols.extend(self.random_data() for _ in range(length))

    def pad_to_chunk(self):
        missing = -len(self.symbols) % 8
        if missing == 0:
            return
        if (self.active or self.in_packet) and missing == 1:
            missing = 9
        self.idle(missing)

    def _line_control(self, symbol):
        if self.chunk() == self.line_chunk:
            self.pad_to_chunk()
        self.line_chunk = self.chunk()
        self.symbols.append(symbol)

    def _packet_control(self, symbol):
        if self.chunk() == self.packet_chunk:
            self.pad_to_chunk()
        self.packet_chunk = self.chunk()
        self.symbols.append(symbol)

    def line(self, pixels, bpc, vb_end=False, extra_bits=0, fill_every=0, insert=None):
        """One active line; pixels are (c0, c1, c2) tuples, insert maps a symbol index to extra symbols."""
        assert not self.in_packet and pixels
        self._line_control(control(BLE, self.rng.getrandbits(8)))
        self.active = True
        symbols, leftover = pack_pixels(pixels, bpc, self.rng, extra_bits)
        for index, symbol in enumerate(symbols):
            if fill_every and index and index % fill_every == 0:
                self.fill(self.rng.randint(2, 5))
            if insert and index in insert:
                self.symbols.extend(insert[index])
            self.symbols.append(symbol)
        self._line_control(control(BLS, int(vb_end) | self.rng.getrandbits(7) << 1))
        self.active = False
        return leftover > 0

    def blank(self, vb, length=0):
        """A blanking line with no active part, then some dropped data."""
        assert not self.active and not self.in_packet
        self._line_control(control(BLS, int(vb) | self.rng.getrandbits(7) << 1))
        self.idle(length)

    def packet(self, packet_type, codewords, announced=None, extra_symbols=0, truncate_symbols=None,
               fill_every=0):
        """A secondary packet of whole RS code words given as 16-nibble lists."""
        assert not self.active and not self.in_packet
        announced = len(codewords) if announced is None else announced
        assert 1 <= announced <= 16
        self._packet_control(control(SPS, packet_type << 4 | (announced - 1)))
        self.in_packet = True
        body = []
        for codeword in codewords:
            body.extend(nibbles_to_symbols(codeword))
        body.extend(self.random_data() for _ in range(extra_symbols))
        if truncate_symbols is not None:
            body = body[:truncate_symbols]
        for index, symbol in enumerate(body):
            if fill_every and index and index % fill_every == 0:
                self.fill(2)
            self.symbols.append(symbol)
        self._packet_control(control(SPE, self.rng.getrandbits(8)))
        self.in_packet = False

    def raw(self, symbols):
        self.symbols.extend(symbols)

    def available(self):
        return len(self.symbols) - self.taken

    def take_chunk(self):
        if self.available() < 8:
            self.pad_to_chunk()
            if self.available() < 8:
                self.idle(8 - self.available() if not (self.active or self.in_packet) else 8)
                self.pad_to_chunk()
        chunk = self.symbols[self.taken:self.taken + 8]
        self.taken += 8
        return chunk


class LinkEncoder:
    """Transport packets as lists of 64 link words of eight symbols."""

    def __init__(self, rng):
        self.rng = rng
        self.words = []

    def packet_count(self):
        return len(self.words) // SLOTS

    def add_packet(self, config, writers, header_errors=()):
        owners = config.owners() if config is not None else [None] * SLOTS
        header = []
        for index in range(8):
            if index % 2 == 0:
                header.append(control(BS, self.rng.getrandbits(8)))
            else:
                header.append(self.rng.getrandbits(16))
        for index, symbol in header_errors:
            header[index] = symbol
        self.words.append(header)
        for slot in range(1, SLOTS):
            owner = owners[slot]
            if owner is None:
                self.words.append([self.rng.getrandbits(16) for _ in range(8)])
            else:
                self.words.append(writers[owner].take_chunk())
        return self.packet_count() - 1

    def lanes(self, skews, idle_before=0):
        """Lane word lists: each entry is (rise, fall, position), position None for idle."""
        lanes = []
        for lane in range(4):
            entries = [(self.rng.getrandbits(16), self.rng.getrandbits(16), None)
                       for _ in range(idle_before + skews[lane])]
            for position, word in enumerate(self.words):
                entries.append((word[2 * lane], word[2 * lane + 1], position))
            lanes.append(entries)
        return lanes


# CORE MODEL
@dataclass
class Token:
    kind: str                 # "L" line start, "P" pixel, "E" line end
    stream: int
    values: tuple = ()
    link: int = 0             # link word index that completed the pixel or ended the line
    position: int = 0         # encoder position of that link word
    optional: int = 0


@dataclass
class Event:
    kind: int
    stream: int
    fields: int
    link: int = 0
    position: int = 0
    optional: int = 0
    lossy: bool = False       # may be refused by a full event queue


class StreamState:
    def __init__(self):
        self.clear()
        self.crc = [0, 0, 0]
        self.last_crc = [0, 0, 0]
        self.frames = 0

    def clear(self):
        self.active = False
        self.packet = False
        self.fill = False
        self.seen = False
        self.bits = 0
        self.bit_count = 0
        self.packet_context = None


class PacketStore:
    def __init__(self):
        self.entries = [None] * STORE_DEPTH
        self.header_links = {}
        self.write_pointer = 0
        self.read_pointer = 0
        self.drops = 0

    def used(self):
        return (self.write_pointer - self.read_pointer) % 256

    def free(self):
        return STORE_DEPTH - self.used()


class Core:
    def __init__(self):
        self.reset()

    def reset(self):
        self.active = Config()
        self.pending = None
        self.aligned = False
        self.losses = 0
        self.symbol_errors = 0
        self.event_drops = 0          # stays zero, because the event queue is not modelled
        self.streams = [StreamState() for _ in range(STREAMS)]
        self.stores = [PacketStore() for _ in range(STREAMS)]
        self.commit_refused = False
        self.counted = getattr(self, "counted", [])
        self.tokens = getattr(self, "tokens", [[] for _ in range(STREAMS)])
        self.loss_states = getattr(self, "loss_states", [])
        self.events = getattr(self, "events", [])

    # registers
    def status(self):
        return (int(self.aligned) | int(self.pending is not None) << 1 | int(self.active.enable) << 2
                | (self.active.delay & 0x7F) << 8)

    def link_errors(self):
        return min(self.losses, 0xFFFF) | min(self.symbol_errors, 0xFFFF) << 16

    def count_error(self, position):
        self.symbol_errors += 1
        self.counted.append((position, "error"))

    def event_drop_count(self):
        return min(self.event_drops, 0xFFFF)

    def crc01(self, stream):
        crc = self.streams[stream].last_crc
        return crc[0] | crc[1] << 16

    def crc2(self, stream):
        state = self.streams[stream]
        return state.last_crc[2] | (state.frames & 0xFFFF) << 16

    def store_ptr(self, stream):
        store = self.stores[stream]
        return store.write_pointer | store.read_pointer << 8 | min(store.drops, 0xFFFF) << 16

    # configuration
    def commit(self, shadow, link, position):
        refused = not shadow.legal() or (self.active.enable and shadow.delay != self.active.delay)
        self.commit_refused = refused
        if refused:
            self.events.append(Event(EVENT_CONFIG, 0, 0, link, position))
            return False
        self.pending = shadow.copy()
        return True

    def release(self, stream, pointer):
        self.stores[stream].read_pointer = pointer & 0xFF

    def clear_counters(self, value):
        """COUNTER_CLEAR: [0] alignment losses, [1] symbol errors and partial pixels, [2] event drops.
        The packet drop counts of the stores are kept."""
        if value & 1:
            self.losses = 0
        if value & 2:
            self.symbol_errors = 0
        if value & 4:
            self.event_drops = 0

    # link
    def lock(self, link, position):
        self.aligned = True
        self.events.append(Event(EVENT_LINK, 0, 1, link, position))

    def loss(self, link, position, lanes_mask, marker):
        self.loss_states.append([(state.active, state.bit_count, state.packet) for state in self.streams])
        self.aligned = False
        self.losses += 1
        self.counted.append((position, "loss"))
        self.events.append(Event(EVENT_LINK, 0, (lanes_mask << 4) | (int(marker) << 8), link, position))
        for state in self.streams:
            state.clear()

    def word(self, link, position, symbols, index):
        if index == 0:
            if self.pending is not None:
                self.active = self.pending
                self.pending = None
                self.events.append(Event(EVENT_CONFIG, 0, 1, link, position))
            for lane in range(4):
                if symbols[2 * lane + 1] & CONTROL:
                    self.count_error(position)
            return
        owner = self.active.owners()[index]
        if owner is None:
            return
        for symbol in symbols:
            self.symbol(owner, symbol, link, position)

    def symbol(self, stream, symbol, link, position):
        state = self.streams[stream]
        config = self.active.streams[stream]
        if symbol & CONTROL:
            code = symbol & 0xFF
            argument = (symbol >> 8) & 0xFF
            if code == FS:
                state.fill = True
            elif code == FE:
                state.fill = False
            elif code == BLS:
                if state.active:
                    state.active = False
                    self.line_end(stream, link, position, frame_end=bool(argument & 1 and state.seen))
                if argument & 1 and state.seen:
                    state.seen = False
                    if self.tokens[stream] and self.tokens[stream][-1].kind != "E":
                        raise ValueError("frame end without a line end")
                    self.frame_end(stream, link, position)
            elif code == BLE:
                if not state.active:
                    state.active = True
                    first = not state.seen
                    if first:
                        state.crc = [0, 0, 0]
                    state.bits = 0
                    state.bit_count = 0
                    self.tokens[stream].append(Token("L", stream, (int(first), config.format_code,
                                                                   int(config.ycbcr), self.active.delay),
                                                     link, position))
            elif code == SPS:
                if not state.active and not state.packet:
                    state.packet = True
                    self.packet_start(stream, argument, link, position)
                else:
                    self.count_error(position)
            elif code == SPE:
                if state.packet:
                    state.packet = False
                    self.packet_end(stream, link, position)
                else:
                    self.count_error(position)
            else:
                self.count_error(position)
            return
        if state.fill:
            return
        if state.active:
            state.seen = True
            state.bits |= symbol << state.bit_count
            state.bit_count += 16
            width = config.bpc
            mask = (1 << width) - 1
            while state.bit_count >= 3 * width:
                components = tuple((state.bits >> (width * c)) & mask for c in range(3))
                state.bits >>= 3 * width
                state.bit_count -= 3 * width
                for c in range(3):
                    state.crc[c] = crc16_update(state.crc[c], components[c])
                self.tokens[stream].append(Token("P", stream, components, link, position))
        elif state.packet:
            self.packet_symbol(stream, symbol)

    def line_end(self, stream, link, position, frame_end):
        state = self.streams[stream]
        if state.bit_count:
            self.count_error(position)
        state.bits = 0
        state.bit_count = 0
        if self.tokens[stream] and self.tokens[stream][-1].kind == "L":
            raise ValueError("line with no pixel")
        self.tokens[stream].append(Token("E", stream, (int(frame_end),), link, position))

    def frame_end(self, stream, link, position):
        state = self.streams[stream]
        state.frames += 1
        state.last_crc = list(state.crc)
        fields = state.crc[0] | state.crc[1] << 16 | state.crc[2] << 32 | (state.frames % 1024) << 48
        self.events.append(Event(EVENT_FRAME, stream, fields, link, position))

    # secondary packets
    def packet_start(self, stream, argument, link, position):
        store = self.stores[stream]
        length = (argument & 0xF) + 1
        packet_type = argument >> 4
        need = 1 + -(-52 * length // 64)
        context = {"type": packet_type, "length": length, "symbols": [], "codewords": 0,
                   "corrected": 0, "uncorrectable": 0, "payload": 0, "overlong": False,
                   "dropped": False, "link": link}
        if store.free() < need:
            store.drops += 1
            context["dropped"] = True
            self.events.append(Event(EVENT_DROPPED, stream,
                                     packet_type << 8 | length << 12 | min(store.drops, 0xFFFF) << 32,
                                     link, position))
        self.streams[stream].packet_context = context

    def packet_symbol(self, stream, symbol):
        context = self.streams[stream].packet_context
        if context["dropped"]:
            return
        if context["codewords"] >= context["length"]:
            context["overlong"] = True
            return
        context["symbols"].append(symbol)
        if len(context["symbols"]) == 4:
            payload, status = rs_decode(symbols_to_nibbles(context["symbols"]))
            context["symbols"] = []
            if status == "corrected":
                context["corrected"] += 1
            elif status == "uncorrectable":
                context["uncorrectable"] += 1
            value = sum(nibble << (4 * k) for k, nibble in enumerate(payload))
            context["payload"] |= value << (52 * context["codewords"])
            context["codewords"] += 1

    def packet_end(self, stream, link, position):
        context = self.streams[stream].packet_context
        self.streams[stream].packet_context = None
        if context["dropped"]:
            return
        store = self.stores[stream]
        stored = context["codewords"]
        truncated = stored < context["length"]
        entries = -(-52 * stored // 64)
        header_address = store.write_pointer % STORE_DEPTH
        header = (context["type"] | stored << 4 | context["corrected"] << 9 | context["uncorrectable"] << 14
                  | int(truncated) << 19 | int(context["overlong"]) << 20)
        store.entries[header_address] = header
        store.header_links[header_address] = context["link"]
        for index in range(entries):
            address = (header_address + 1 + index) % STORE_DEPTH
            store.entries[address] = (context["payload"] >> (64 * index)) & (2**64 - 1)
            store.header_links.pop(address, None)
        store.write_pointer = (store.write_pointer + 1 + entries) % 256
        fields = (header_address | context["type"] << 8 | stored << 12 | context["corrected"] << 17
                  | context["uncorrectable"] << 22 | int(truncated) << 27 | int(context["overlong"]) << 28)
        self.events.append(Event(EVENT_STORED, stream, fields, link, position))

    def abandon_packets(self):
        for state in self.streams:
            state.packet_context = None


# ALIGNER AND RUN
class Action:
    """Something that happens at a lane time (lane-0 file index) or before an encoder position."""

    def __init__(self, kind, time=None, position=None, **arguments):
        self.kind = kind
        self.time = time
        self.position = position
        self.arguments = arguments


class Model:
    """Runs the core model on the four received lane word lists."""

    def __init__(self, lanes, gated=None):
        self.lanes = lanes
        self.gated = gated or [set() for _ in range(4)]
        self.core = Core()
        self.link = 0
        self.snapshots = {}
        self.link_positions = {}

    def received(self, lane, index):
        return index not in self.gated[lane]

    def run(self, actions, start_time, end_time, optional_window=120):
        """Actions of kind reset (time, release), commit (position, config), release (position,
        stream, pointer), clear (position, value) and snapshot (position, name)."""
        core = self.core
        position_actions = sorted((a for a in actions if a.position is not None), key=lambda a: a.position)
        resets = sorted((a for a in actions if a.kind == "reset"), key=lambda a: a.time)
        segments = []
        begin = start_time
        # The reset reaches the core a little after its script time, so the words just
        # after it may still be read; whatever they produce is optional.
        for reset in resets:
            segments.append((begin, reset.time + 16, reset))
            begin = reset.arguments["release"]
        segments.append((begin, end_time, None))
        pending_actions = list(position_actions)
        for window, (begin, end, reset) in enumerate(segments, start=1):
            self.run_segment(begin, end, pending_actions)
            if reset is not None:
                self.mark_optional(reset.time - optional_window, window)
                core.reset()
        for action in pending_actions:
            self.apply(action)

    def mark_optional(self, time, window):
        """Items from the last words before a reset may be lost with it; each reset has its own window."""
        for tokens in self.core.tokens:
            for token in tokens:
                if not token.optional and self.position_time(token.position) >= time:
                    token.optional = window
        for event in self.core.events:
            if not event.optional and self.position_time(event.position) >= time:
                event.optional = window

    def mark_lossy(self, begin, end):
        """Events of the words in [begin, end) may be lost in a full event queue. Which ones are lost is
        not modelled, so the testbench counts the missing ones against EVENT_DROPS instead."""
        for event in self.core.events:
            if begin <= event.position < end:
                event.lossy = True

    def position_time(self, position):
        return self.link_positions.get(position, 0)

    def apply(self, action):
        core = self.core
        if action.kind == "commit":
            core.commit(action.arguments["config"], self.link, action.position)
        elif action.kind == "release":
            core.release(action.arguments["stream"], action.arguments["pointer"])
        elif action.kind == "clear":
            core.clear_counters(action.arguments["value"])
        elif action.kind == "snapshot":
            self.snapshots[action.arguments["name"]] = self.registers()

    def registers(self):
        core = self.core
        values = {"STATUS": core.status(), "LINK_ERRORS": core.link_errors(), "EVENT_DROPS": core.event_drop_count()}
        for stream in range(STREAMS):
            values["CRC01_%d" % stream] = core.crc01(stream)
            values["CRC2_%d" % stream] = core.crc2(stream)
            values["STORE_PTR_%d" % stream] = core.store_ptr(stream)
            values["STORE_RELEASE_%d" % stream] = core.stores[stream].read_pointer
        values["stores"] = [(list(store.entries), dict(store.header_links), store.write_pointer,
                             store.read_pointer) for store in core.stores]
        return values

    def run_segment(self, begin, end, pending_actions):
        core = self.core
        heads = []
        for lane in range(4):
            index = begin
            heads.append(index)
        hunting = True
        word_index = 0

        def advance(lane, index):
            index += 1
            while index < end and not self.received(lane, index):
                index += 1
            return index

        for lane in range(4):
            while heads[lane] < end and not self.received(lane, heads[lane]):
                heads[lane] += 1

        while True:
            if any(heads[lane] >= min(end, len(self.lanes[lane])) for lane in range(4)):
                return
            if hunting:
                moved = False
                for lane in range(4):
                    rise = self.lanes[lane][heads[lane]][0]
                    if not is_control(rise, BS):
                        heads[lane] = advance(lane, heads[lane])
                        moved = True
                if moved:
                    continue
                positions = {self.lanes[lane][heads[lane]][2] for lane in range(4)}
                if len(positions) != 1:
                    raise ValueError("lock on different transport packets %s" % positions)
                hunting = False
                word_index = 0
                position = self.lanes[0][heads[0]][2]
                self.apply_before(position, pending_actions)
                core.lock(self.link, position)
            position = self.lanes[0][heads[0]][2]
            if position is not None:
                self.apply_before(position, pending_actions)
            if position is not None:
                self.link_positions[position] = heads[0]
            symbols = []
            for lane in range(4):
                rise, fall, _ = self.lanes[lane][heads[lane]]
                symbols.extend([rise, fall])
            marker_ok = all(is_control(symbols[2 * lane], BS) == (word_index == 0) for lane in range(4))
            if not marker_ok:
                core.loss(self.link, position, 0, True)
                core.abandon_packets()
                self.link += 1
                for lane in range(4):
                    heads[lane] = advance(lane, heads[lane])
                hunting = True
                continue
            core.word(self.link, position, symbols, word_index)
            self.link += 1
            word_index = (word_index + 1) % SLOTS
            for lane in range(4):
                heads[lane] = advance(lane, heads[lane])

    def apply_before(self, position, pending_actions):
        while pending_actions and pending_actions[0].position <= position:
            self.apply(pending_actions.pop(0))


# SELF CHECK
def self_check():
    check = b"123456789"
    bitwise = 0
    for byte in check:
        bitwise = crc16_update(bitwise, byte, 8)
    assert bitwise == crc16_bytes(check) == 0xFEE8, hex(bitwise)
    rng = random.Random(7)
    for _ in range(200):
        value = rng.getrandbits(16)
        crc = rng.getrandbits(16)
        assert crc16_update(crc, value) == crc16_bytes([value >> 8, value & 0xFF], crc)

    for _ in range(200):
        payload = [rng.getrandbits(4) for _ in range(13)]
        word = rs_encode(payload) + [0]
        assert rs_decode(word) == (payload, "clean")
        for position in range(15):
            for error in range(1, 16):
                damaged = list(word)
                damaged[position] ^= error
                assert rs_decode(damaged) == (payload, "corrected")
        damaged = list(word)
        damaged[15] = rng.randint(1, 15)
        assert rs_decode(damaged)[1] == "uncorrectable"

    # double error 1 at nibble 2 and a at nibble 7 gives a valid position (nibble 11)
    payload = [0] * 13
    word = rs_encode(payload) + [0]
    word[2] ^= 1
    word[7] ^= 2
    decoded, status = rs_decode(word)
    assert status == "corrected" and decoded[11] != 0, (decoded, status)
    word = rs_encode(payload) + [0]
    word[3] ^= 5
    word[9] ^= 5
    assert rs_decode(word)[1] == "uncorrectable"

    # encode then decode a short link
    writers = [StreamWriter(random.Random(s)) for s in range(STREAMS)]
    config = Config()
    config.streams[0] = StreamConfig(1, 30, 1, False)
    config.streams[1] = StreamConfig(31, 33, 2, True)
    config.enable = True
    pixels = [[tuple(rng.getrandbits(8) for _ in range(3)) for _ in range(40)] for _ in range(3)]
    for line in pixels:
        writers[0].line(line, 8, vb_end=line is pixels[-1], fill_every=3)
    codeword = rs_encode([rng.getrandbits(4) for _ in range(13)]) + [0]
    writers[1].packet(3, [codeword] * 5)
    encoder = LinkEncoder(rng)
    encoder.add_packet(None, writers)
    for _ in range(4):
        encoder.add_packet(config, writers)
    lanes = encoder.lanes([0, 3, 7, 1], idle_before=5)
    model = Model(lanes)
    model.run([Action("commit", position=10, config=config)], 0, len(lanes[3]))
    decoded_pixels = [t.values for t in model.core.tokens[0] if t.kind == "P"]
    assert decoded_pixels == [p for line in pixels for p in line]
    assert sorted(e.kind for e in model.core.events) == [EVENT_FRAME, EVENT_STORED, EVENT_LINK, EVENT_CONFIG]
    crc = [0, 0, 0]
    for pixel in pixels[0] + pixels[1] + pixels[2]:
        crc = [crc16_update(crc[c], pixel[c]) for c in range(3)]
    assert model.core.streams[0].last_crc == crc
    assert model.core.symbol_errors == 0
    return True


if __name__ == "__main__":
    self_check()
    print("model self check passed")
