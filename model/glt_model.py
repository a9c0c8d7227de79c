# ----------------------------------------------------------------------------
# glt_model.py
# Reference model of the transposer and registers
# ----------------------------------------------------------------------------

BEATS = 64
LANES = 128
WORD_BITS = 512
CELLS = 8192
PAGES = 4
SETS = 128
WORD_MASK = (1 << WORD_BITS) - 1

ID_VALUE = 0x474C5480

# ----------------------------------------------------------------------------
# Register addresses
# ----------------------------------------------------------------------------

ADDR_ID = 0x00
ADDR_CONTROL = 0x01
ADDR_STATUS = 0x02
ADDR_MAP_SEL = 0x03
ADDR_MAP_DATA_LO = 0x04
ADDR_MAP_DATA_HI = 0x05
ADDR_MAP_CMD = 0x06
ADDR_PROG_CHUNKS = 0x07
ADDR_READ_CHUNKS = 0x08
ADDR_PROG_FRAME_ERRORS = 0x09
ADDR_READ_FRAME_ERRORS = 0x0A

CONTROL_PROG_EN = 0x1
CONTROL_READ_EN = 0x2
CONTROL_STOP_ON_ERR = 0x4

STATUS_PROG_FRAME_ERR = 0x1
STATUS_PROG_MAP_INVALID = 0x2
STATUS_READ_FRAME_ERR = 0x4
STATUS_READ_MAP_INVALID = 0x8
STATUS_PROG_ERRORS = STATUS_PROG_FRAME_ERR | STATUS_PROG_MAP_INVALID
STATUS_READ_ERRORS = STATUS_READ_FRAME_ERR | STATUS_READ_MAP_INVALID

PROG = 0
READ = 1


# ----------------------------------------------------------------------------
# Map sets
# ----------------------------------------------------------------------------

def map_entry(word, index):
    return (word >> (4 * index)) & 0xF


def map_word(entries):
    assert len(entries) == 16
    word = 0
    for index, value in enumerate(entries):
        assert 0 <= value < 16
        word |= value << (4 * index)
    return word


def map_entries(word):
    return [map_entry(word, index) for index in range(16)]


def gray(value):
    return value ^ (value >> 1)


def subset_forward(bits):
    """Forward set of a mode that stores `bits` pages per cell.

    Levels 0 to 2**bits - 1 follow the Gray code over the low pages, and the
    entry is repeated over the pages that the mode leaves unused.
    """
    used = (1 << bits) - 1
    level_of = {gray(level): level for level in range(1 << bits)}
    return map_word([level_of[index & used] for index in range(16)])


def subset_inverse(bits):
    """Inverse set of the same mode, repeated over unused level codes."""
    used = (1 << bits) - 1
    return map_word([gray(level & used) for level in range(16)])


def gray_forward():
    return subset_forward(4)


def gray_inverse():
    return subset_inverse(4)


def invert(word):
    """Inverse of a forward set that is a permutation."""
    entries = map_entries(word)
    assert sorted(entries) == list(range(16)), "set is not a permutation"
    inverse = [0] * 16
    for index, value in enumerate(entries):
        inverse[value] = index
    return map_word(inverse)


# ----------------------------------------------------------------------------
# Sideband word
# ----------------------------------------------------------------------------

def make_user(map_set, channel, tag):
    assert 0 <= map_set < 128 and 0 <= channel < 16 and 0 <= tag < 32
    return map_set | (channel << 7) | (tag << 11)


def user_set(user):
    return user & 0x7F


def user_channel(user):
    return (user >> 7) & 0xF


def user_tag(user):
    return (user >> 11) & 0x1F


# ----------------------------------------------------------------------------
# Cell views of a chunk
# ----------------------------------------------------------------------------

def cell_tuples(page_beats):
    """Page tuple {page 3, page 2, page 1, page 0} of every cell."""
    assert len(page_beats) == BEATS
    tuples = [0] * CELLS
    for page in range(PAGES):
        for beat in range(16):
            word = page_beats[16 * page + beat]
            for bit in range(WORD_BITS):
                if (word >> bit) & 1:
                    tuples[512 * beat + bit] |= 1 << page
    return tuples


def pages_from_tuples(tuples):
    assert len(tuples) == CELLS
    beats = []
    for page in range(PAGES):
        for beat in range(16):
            word = 0
            for bit in range(WORD_BITS):
                if (tuples[512 * beat + bit] >> page) & 1:
                    word |= 1 << bit
            beats.append(word)
    return beats


def cell_levels(nand_beats):
    assert len(nand_beats) == BEATS
    levels = []
    for beat in range(BEATS):
        word = nand_beats[beat]
        for lane in range(LANES):
            levels.append((word >> (4 * lane)) & 0xF)
    return levels


def nand_from_levels(levels):
    assert len(levels) == CELLS
    beats = []
    for beat in range(BEATS):
        word = 0
        for lane in range(LANES):
            word |= levels[LANES * beat + lane] << (4 * lane)
        beats.append(word)
    return beats


# ----------------------------------------------------------------------------
# Both directions
# ----------------------------------------------------------------------------

def program_chunk(page_beats, forward):
    """Page beats of one chunk to its 64 NAND-side beats."""
    entries = map_entries(forward)
    return nand_from_levels([entries[index] for index in cell_tuples(page_beats)])


def read_chunk(nand_beats, inverse):
    """NAND-side beats of one chunk back to its 64 page beats."""
    entries = map_entries(inverse)
    return pages_from_tuples([entries[level] for level in cell_levels(nand_beats)])


# ----------------------------------------------------------------------------
# Framing by the last flag
# ----------------------------------------------------------------------------

class Framer:
    """Splits one input stream into chunks by its last flag.

    A chunk is delivered only when its last flag arrives exactly on beat 63.
    An early flag drops the chunk. A missing flag on beat 63 drops the chunk
    and discards every beat up to and including the next flagged beat.
    """

    def __init__(self):
        self.reset()

    def reset(self):
        self.beats = []
        self.discarding = False

    def push(self, data, last, user):
        """Take one accepted beat. Returns None, ('chunk', beats, user) or ('error',)."""
        if self.discarding:
            if last:
                self.discarding = False
            return None
        self.beats.append((data, user))
        count = len(self.beats)
        if last and count == BEATS:
            beats = [beat for beat, _ in self.beats]
            user_word = self.beats[0][1]
            self.beats = []
            return ('chunk', beats, user_word)
        if last:
            self.beats = []
            return ('error',)
        if count == BEATS:
            self.beats = []
            self.discarding = True
            return ('error',)
        return None


# ----------------------------------------------------------------------------
# Map store
# ----------------------------------------------------------------------------

class MapStore:
    def __init__(self):
        self.words = [None] * SETS
        self.valid = [False] * SETS

    def write(self, map_set, word):
        self.words[map_set] = word & ((1 << 64) - 1)
        self.valid[map_set] = True

    def read(self, map_set):
        return self.words[map_set]

    def core_reset(self):
        self.valid = [False] * SETS


# ----------------------------------------------------------------------------
# Transaction-level block
# ----------------------------------------------------------------------------

class Block:
    """Registers, map stores and both directions at chunk level.

    Words of a never written set are None, and a chunk that names one has
    no defined output. With stop_on_error the block is revision D1, whose
    CONTROL bit 2 is STOP_ON_ERR.
    """

    def __init__(self, stop_on_error=False):
        self.control_mask = CONTROL_PROG_EN | CONTROL_READ_EN
        if stop_on_error:
            self.control_mask |= CONTROL_STOP_ON_ERR
        self.stores = [MapStore(), MapStore()]
        self.map_sel = 0
        self.map_data = 0
        self.framers = [Framer(), Framer()]
        self.core_reset()

    # resets
    def core_reset(self):
        self.control = 0
        self.status = 0
        self.chunks = [0, 0]
        self.frame_errors = [0, 0]
        for store in self.stores:
            store.core_reset()
        for framer in self.framers:
            framer.reset()

    def register_reset(self):
        # MAP_SEL and MAP_DATA keep their contents
        pass

    # CONTROL and STATUS
    def core_edge(self, write=None, events=0):
        """One clk edge of CONTROL and STATUS.

        write is the (address, data) of a register write that the core
        performs on this edge, and events the STATUS bits that events set
        on it.
        """
        control = self.control
        clear = 0
        if write is not None:
            address, data = write
            if address == ADDR_CONTROL:
                control = data & self.control_mask
            elif address == ADDR_STATUS:
                clear = data & 0xF

        # The stop reads STOP_ON_ERR and STATUS as they were before the edge
        # and overrides a CONTROL write on the same edge.
        if self.control & CONTROL_STOP_ON_ERR:
            errors = self.status | events
            if errors & STATUS_PROG_ERRORS:
                control &= ~CONTROL_PROG_EN
            if errors & STATUS_READ_ERRORS:
                control &= ~CONTROL_READ_EN

        self.control = control
        self.status = (self.status & ~clear) | events

    # register port
    def read_register(self, address):
        if address == ADDR_ID:
            return ID_VALUE
        if address == ADDR_CONTROL:
            return self.control
        if address == ADDR_STATUS:
            return self.status
        if address == ADDR_MAP_SEL:
            return self.map_sel
        if address == ADDR_MAP_DATA_LO:
            return self.map_data & 0xFFFFFFFF
        if address == ADDR_MAP_DATA_HI:
            return self.map_data >> 32
        if address == ADDR_PROG_CHUNKS:
            return self.chunks[PROG]
        if address == ADDR_READ_CHUNKS:
            return self.chunks[READ]
        if address == ADDR_PROG_FRAME_ERRORS:
            return self.frame_errors[PROG]
        if address == ADDR_READ_FRAME_ERRORS:
            return self.frame_errors[READ]
        return 0

    def write_register(self, address, data):
        data &= 0xFFFFFFFF
        if address in (ADDR_CONTROL, ADDR_STATUS):
            # the core clock runs on between two accesses
            self.core_edge(write=(address, data))
            self.core_edge()
        elif address == ADDR_MAP_SEL:
            self.map_sel = data & 0xFF
        elif address == ADDR_MAP_DATA_LO:
            self.map_data = (self.map_data & ~0xFFFFFFFF) | data
        elif address == ADDR_MAP_DATA_HI:
            self.map_data = (self.map_data & 0xFFFFFFFF) | (data << 32)
        elif address == ADDR_MAP_CMD:
            store = self.stores[self.map_sel >> 7]
            map_set = self.map_sel & 0x7F
            if data & 0x1:
                store.write(map_set, self.map_data)
            elif data & 0x2:
                word = store.read(map_set)
                self.map_data = 0 if word is None else word

    # data streams
    def _push(self, direction, data, last, user):
        event = self.framers[direction].push(data, last, user)
        if event is None:
            return None
        frame_bit = STATUS_PROG_FRAME_ERR if direction == PROG else STATUS_READ_FRAME_ERR
        invalid_bit = STATUS_PROG_MAP_INVALID if direction == PROG else STATUS_READ_MAP_INVALID
        if event[0] == 'error':
            self.core_edge(events=frame_bit)
            self.frame_errors[direction] = (self.frame_errors[direction] + 1) & 0xFFFFFFFF
            return None
        _, beats, user_word = event
        store = self.stores[direction]
        map_set = user_set(user_word)
        if not store.valid[map_set]:
            self.core_edge(events=invalid_bit)
        word = store.read(map_set)
        if word is None:
            output = None
        elif direction == PROG:
            output = program_chunk(beats, word)
        else:
            output = read_chunk(beats, word)
        self.chunks[direction] = (self.chunks[direction] + 1) & 0xFFFFFFFF
        return (output, user_word)

    def program_beat(self, data, last, user):
        """Accept one pg_in beat. Returns (nd_out beats, user) for a delivered chunk."""
        return self._push(PROG, data, last, user)

    def read_beat(self, data, last, user):
        """Accept one nd_in beat. Returns (pg_out beats, user) for a delivered chunk."""
        return self._push(READ, data, last, user)

    def enabled(self, direction):
        return bool((self.control >> direction) & 1)
