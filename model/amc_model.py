# ==========================================================================
# amc_model.py : record and readback reference model
# ==========================================================================
#
# Reads a record's geometry, the number of stored words, the trigger
# strobes and optional hold and event-FIFO refusal events. Writes nothing:
# it returns every stored word's DRAM address, the segment events, the
# segment table after the stop, the DRAM contents of both channels and the
# readback of any segment. The testbench cases and the unit tests are built
# on it, so it follows the block specification (sections 5 and 6) and
# nothing of the RTL.

from dataclasses import dataclass, field

TABLE_ENTRIES = 256
WORD_BYTES = 32
CHANNEL_BYTES = 16
ADDRESS_MASK = (1 << 24) - 1
VALID_BIT = 1 << 31
SAMPLE_MULTIPLIER = 0x9E3779B1


# Sample stream

def sample_byte(word, byte):
    """Byte `byte` of stored word `word` as the testbench drives it."""
    product = (word * WORD_BYTES + byte) * SAMPLE_MULTIPLIER
    return (product % (1 << 32)) >> 24


def sample_word(word):
    """All 32 bytes of stored word `word`, byte 0 first."""
    return bytes(sample_byte(word, byte) for byte in range(WORD_BYTES))


# Record settings

@dataclass(frozen=True)
class Geometry:
    """REC_GEOM, REC_PRE and REC_POST as copied at the record start."""

    segments: int
    log2_size: int
    pre: int
    post: int

    @property
    def size(self):
        return 1 << self.log2_size

    def check(self):
        """Raise ValueError for a setting the block does not support."""
        if not 1 <= self.segments <= TABLE_ENTRIES:
            raise ValueError(f"segments {self.segments} outside 1 to 256")
        if not 5 <= self.log2_size <= 24:
            raise ValueError(f"k {self.log2_size} outside 5 to 24")
        if self.segments * self.size > 1 << 24:
            raise ValueError("segments x 2^k exceeds 2^24 words")
        if self.post < 1:
            raise ValueError("post must be at least 1")
        if self.pre < 0:
            raise ValueError("pre must not be negative")
        if self.pre + self.post + 1 > self.size:
            raise ValueError("pre + post + 1 exceeds 2^k")


@dataclass(frozen=True)
class Trigger:
    """A trig_strobe on stored word `word`, trigger byte `byte`."""

    word: int
    byte: int


@dataclass(frozen=True)
class Hold:
    """A hold request for `segment` answered at the edge of stored word
    `request_word` and released before `release_word`. The answer takes no
    account of a strobe on `request_word`, and that strobe may not end its
    segment into `segment`."""

    request_word: int
    segment: int
    release_word: int


@dataclass(frozen=True)
class SegmentEvent:
    """One event FIFO entry (specification section 5.4)."""

    last_word: int
    segment: int
    trigger_address: int
    trigger_byte: int


@dataclass
class Record:
    """Everything a record leaves behind after its stop."""

    geometry: Geometry
    addresses: list = field(default_factory=list)
    events: list = field(default_factory=list)
    table: list = field(default_factory=lambda: [0] * TABLE_ENTRIES)
    channel_memory: tuple = field(default_factory=lambda: ({}, {}))
    accepted: list = field(default_factory=list)
    refused: int = 0
    hold_granted: list = field(default_factory=list)
    last_segment: int = None


def table_entry(trigger_byte, trigger_address):
    """A valid segment-table entry (specification section 5.5)."""
    return VALID_BIT | (trigger_byte << 24) | (trigger_address & ADDRESS_MASK)


def round_up_to_four(position):
    return (position + 3) & ~3


# Ingress state

class _Ingress:
    """The aclk half of the record manager, one stored word at a time."""

    def __init__(self, geometry, record):
        self.geometry = geometry
        self.record = record
        self.segment = 0
        self.position = 0
        self.segment_words = 0
        self.trigger = None
        self.held_segment = None

    def address(self):
        offset = self.position % self.geometry.size
        return self.segment * self.geometry.size + offset

    def next_segment(self):
        return (self.segment + 1) % self.geometry.segments

    def request_hold(self, segment):
        """Grant or refuse a hold (specification section 6.3)."""
        if segment == self.segment:
            return False
        if self.trigger is not None and segment == self.next_segment():
            return False
        self.held_segment = segment
        return True

    def release_hold(self):
        self.held_segment = None

    def store(self, word, data):
        """Write both channel halves of the word at the current address."""
        address = self.address()
        low, high = self.record.channel_memory
        low[address] = data[:CHANNEL_BYTES]
        high[address] = data[CHANNEL_BYTES:]
        self.record.addresses.append(address)
        return address

    def offer_trigger(self, word, byte, address, fifo_full, requested=None):
        """Apply the trigger rules of specification section 5.3. `requested`
        is the segment of a hold answered on this word."""
        if self.segment_words < self.geometry.pre:
            return
        if self.trigger is not None:
            return
        blocked = self.next_segment() in (self.held_segment, requested)
        if fifo_full or blocked:
            self.record.refused += 1
            return
        self.trigger = (word, address, byte)
        self.record.accepted.append(Trigger(word, byte))

    def close_segment_if_done(self, word):
        """End the segment after word T + post and apply its event."""
        if self.trigger is None:
            return
        trigger_word, trigger_address, trigger_byte = self.trigger
        if word != trigger_word + self.geometry.post:
            return
        event = SegmentEvent(word, self.segment, trigger_address, trigger_byte)
        self.record.events.append(event)
        apply_event(self.record, event)
        self.segment = self.next_segment()
        self.position = round_up_to_four(self.position)
        self.segment_words = 0
        self.trigger = None


def apply_event(record, event):
    """Segment-table writes of one event, in the order the specification
    lists them: entry n valid, then entry (n + 1) mod S invalid. With one
    segment both writes hit entry 0 and the entry ends invalid."""
    following = (event.segment + 1) % record.geometry.segments
    valid = table_entry(event.trigger_byte, event.trigger_address)
    record.table[event.segment] = valid
    record.table[following] = 0
    record.last_segment = event.segment


# Record

def _strobe_map(triggers, word_count):
    strobes = {}
    for trigger in triggers:
        if not 0 <= trigger.word < word_count:
            raise ValueError(f"trigger word {trigger.word} outside the record")
        if not 0 <= trigger.byte < WORD_BYTES:
            raise ValueError(f"trigger byte {trigger.byte} outside 0 to 31")
        if trigger.word in strobes:
            raise ValueError(f"two strobes on word {trigger.word}")
        strobes[trigger.word] = trigger.byte
    return strobes


def _release_holds(ingress, record, holds, word):
    for index, hold in enumerate(holds):
        if hold.release_word == word and record.hold_granted[index]:
            ingress.release_hold()


def _answer_holds(ingress, record, holds, word):
    """Answer the hold requested on `word` and return its segment."""
    requested = None
    for index, hold in enumerate(holds):
        if hold.request_word == word:
            granted = ingress.request_hold(hold.segment)
            record.hold_granted[index] = granted
            requested = hold.segment
    return requested


def run_record(geometry, word_count, triggers, holds=(), fifo_full_words=()):
    """Record `word_count` stored words from a cleared segment table, then
    stop. `fifo_full_words` lists words on which the event FIFO has no
    room. Holds must not overlap in time."""
    geometry.check()
    strobes = _strobe_map(triggers, word_count)
    record = Record(geometry)
    record.hold_granted = [False] * len(holds)
    ingress = _Ingress(geometry, record)
    full = set(fifo_full_words)

    for word in range(word_count):
        _release_holds(ingress, record, holds, word)
        address = ingress.store(word, sample_word(word))
        requested = _answer_holds(ingress, record, holds, word)
        if word in strobes:
            ingress.offer_trigger(word, strobes[word], address, word in full,
                                  requested)
        ingress.segment_words += 1
        ingress.position += 1
        ingress.close_segment_if_done(word)

    return record


# Readback

def stored_word(record, address):
    """{channel 1 word, channel 0 word} as 32 bytes, channel 0 first."""
    low, high = record.channel_memory
    if address not in low or address not in high:
        raise KeyError(f"readback of unwritten address {address:#x}")
    return low[address] + high[address]


def read_addresses(record, segment):
    """DRAM word addresses that a readback of `segment` reads, in order."""
    geometry = record.geometry
    entry = record.table[segment]
    trigger_address = entry & ADDRESS_MASK
    base = segment * geometry.size
    start = trigger_address % geometry.size - geometry.pre
    count = geometry.pre + geometry.post + 1
    return [base + (start + j) % geometry.size for j in range(count)]


def read_segment(record, segment):
    """Output words of a readback of `segment` (specification section 6.2),
    32 bytes each, or None when the entry is not valid and the request is
    refused."""
    entry = record.table[segment]
    if not entry & VALID_BIT:
        return None
    offset = (entry >> 24) & 0x1F
    words = [stored_word(record, a) for a in read_addresses(record, segment)]
    outputs = []
    for index in range(len(words) - 1):
        stream = words[index] + words[index + 1]
        outputs.append(stream[offset:offset + WORD_BYTES])
    return outputs
