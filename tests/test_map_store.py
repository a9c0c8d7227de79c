# ----------------------------------------------------------------------------
# test_map_store.py
# Worked sets of the map-store format against the model
# ----------------------------------------------------------------------------

import itertools
import os
import random
import re
import sys

import pytest

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
sys.path.insert(0, os.path.join(ROOT, "model"))

import glt_model as model  # noqa: E402

# The worked sets, sequences and reset table are read from the document, so
# the two cannot drift. MAP_STORE_DOC names a copy of it to run against. A copy
# with entry 3 of the TLC forward table changed from level 2 to 3 failed five
# tests (test_words_match_tables[TLC] among them), and one with the MAP_CMD
# step of section 4.2 moved first failed twenty-two.
DOCUMENT = os.environ.get("MAP_STORE_DOC", os.path.join(ROOT, "doc", "map_store.rst"))

MODE_BITS = {"QLC": 4, "TLC": 3, "MLC": 2, "pSLC": 1}
MODES = list(MODE_BITS)

DIRECTIONS = {"forward": model.PROG, "inverse": model.READ}


# ----------------------------------------------------------------------------
# Document parsing
# ----------------------------------------------------------------------------

BORDER = re.compile(r"^=+( +=+)+\s*$")
UNDERLINE = re.compile(r"^([=\-])\1+\s*$")


def read_sections():
    """Body lines of every numbered section, keyed by its title."""
    with open(DOCUMENT) as handle:
        lines = handle.read().splitlines()
    sections = {}
    title = None
    for index, line in enumerate(lines):
        following = lines[index + 1] if index + 1 < len(lines) else ""
        if (re.match(r"^\d+(\.\d+)? \S", line) and UNDERLINE.match(following)
                and len(following.rstrip()) == len(line.rstrip())):
            title = line.strip()
            sections[title] = []
        elif title is not None:
            sections[title].append(line)
    return sections


def section(name):
    """Lines of the one section whose title ends with the name."""
    found = [title for title in SECTIONS if re.match(r"^\d+(\.\d+)? " + re.escape(name) + "$", title)]
    assert len(found) == 1, "section %r not found once in %s" % (name, DOCUMENT)
    return SECTIONS[found[0]]


def spans_of(border):
    spans = [match.span() for match in re.finditer(r"=+", border)]
    # the last column may run past its border
    spans[-1] = (spans[-1][0], None)
    return spans


def split_row(line, spans):
    return [line[start:end].strip() if end else line[start:].strip() for start, end in spans]


def simple_tables(lines):
    """Every simple table as (header, rows), continuation lines joined."""
    tables = []
    index = 0
    while index < len(lines):
        if not BORDER.match(lines[index]):
            index += 1
            continue
        border = lines[index].rstrip()
        spans = spans_of(border)
        closes = [row for row in range(index + 1, len(lines)) if lines[row].rstrip() == border]
        assert len(closes) >= 2, "unterminated table at line %r" % border
        header_end, body_end = closes[0], closes[1]
        header = [""] * len(spans)
        for line in lines[index + 1:header_end]:
            header = [(old + " " + new).strip() for old, new in zip(header, split_row(line, spans))]
        rows = []
        for line in lines[header_end + 1:body_end]:
            if not line.strip():
                continue
            cells = split_row(line, spans)
            if cells[0] == "" and rows:
                rows[-1] = [(old + " " + new).strip() for old, new in zip(rows[-1], cells)]
            else:
                rows.append(cells)
        tables.append((header, rows))
        index = body_end + 1
    return tables


def table_with(lines, column):
    """Rows of the one table of a section whose header has the column, as dicts."""
    found = [(header, rows) for header, rows in simple_tables(lines) if column in header]
    assert len(found) == 1, "no single table with column %r" % column
    header, rows = found[0]
    return [dict(zip(header, row)) for row in rows]


def parse_int(text, what):
    match = re.fullmatch(r"(0x[0-9A-Fa-f]+|\d+)", text)
    assert match, "%s: cannot read %r" % (what, text)
    return int(text, 0)


def parse_bits(text, what):
    assert re.fullmatch(r"[01]{4}", text), "%s: %r is not four bits" % (what, text)
    return int(text, 2)


def parse_range(text, what):
    """'0 to 7', '0 and 1' or '0' as its last value."""
    match = re.fullmatch(r"0(?: (?:to|and) (\d+))?", text)
    assert match, "%s: cannot read %r" % (what, text)
    return int(match.group(1) or 0)


def mode_entries(mode):
    """Entry rows of a mode's table, checked for order and entry bits."""
    rows = table_with(section(mode), "Entry index")
    assert [parse_int(row["Entry index"], mode) for row in rows] == list(range(16)), \
        "%s: entries are not 0 to 15 in order" % mode
    forward, inverse, repeats = [], [], []
    for entry, row in enumerate(rows):
        what = "%s entry %d" % (mode, entry)
        assert parse_bits(row["Entry bits"], what) == entry, "%s: entry bits %s" % (what, row["Entry bits"])
        level = parse_int(row["Forward level"], what)
        assert 0 <= level < 16, "%s: level %d" % (what, level)
        forward.append(level)
        inverse.append(parse_bits(row["Inverse tuple"], what))
        repeat = row.get("Repeat of", "")
        repeats.append(parse_int(repeat, what) if repeat else None)
    return forward, inverse, repeats


def mode_words(mode):
    """{'forward': word, 'inverse': word} from a mode's data-word table."""
    words = {}
    for row in table_with(section(mode), "MAP_DATA_HI"):
        for column in ("MAP_DATA_HI", "MAP_DATA_LO"):
            assert re.fullmatch(r"0x[0-9A-F]{8}", row[column]), \
                "%s %s: %r is not eight hex digits" % (mode, row["Set"], row[column])
        words[row["Set"]] = (int(row["MAP_DATA_HI"], 16) << 32) | int(row["MAP_DATA_LO"], 16)
    assert sorted(words) == ["forward", "inverse"], "%s: sets %s" % (mode, sorted(words))
    return words


def sequence(name):
    """Steps of a register sequence as (access, address, data, register)."""
    rows = table_with(section(name), "Step")
    assert [row["Step"] for row in rows] == [str(step) for step in range(1, len(rows) + 1)], \
        "%s: steps are not numbered from 1" % name
    steps = []
    for row in rows:
        what = "%s step %s" % (name, row["Step"])
        access = row["Access"]
        assert access in ("write", "read"), "%s: access %r" % (what, access)
        address = parse_int(row["Address"], what)
        constant = getattr(model, "ADDR_" + row["Register"], None)
        assert constant == address, "%s: %s is not at %s in the model" % (what, row["Register"], row["Address"])
        steps.append((access, address, row["Data"], row["Register"]))
    return steps


def data_value(text, direction, map_set, word):
    if text == "{DIR, SET}":
        return (direction << 7) | map_set
    if text == "word[31:0]":
        return word & 0xFFFFFFFF
    if text == "word[63:32]":
        return word >> 32
    return parse_int(text, "data")


def run_steps(block, steps, direction=0, map_set=0, word=0):
    """Drive the register sequence and check every read."""
    for access, address, text, register in steps:
        value = data_value(text, direction, map_set, word)
        if access == "write":
            block.write_register(address, value)
        else:
            read = block.read_register(address)
            assert read == value, "read of %s gave 0x%08X, expected 0x%08X" % (register, read, value)


SECTIONS = read_sections()


# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

def worked_set(mode):
    forward, inverse, repeats = mode_entries(mode)
    return model.map_word(forward), model.map_word(inverse), repeats


def fresh_block():
    """A block whose data registers and stores hold other words."""
    block = model.Block()
    block.write_register(model.ADDR_MAP_DATA_LO, 0xA5A5A5A5)
    block.write_register(model.ADDR_MAP_DATA_HI, 0x5A5A5A5A)
    for store in block.stores:
        for map_set in range(model.SETS):
            store.words[map_set] = 0x0123456789ABCDEF
    return block


def load(block, direction, map_set, word):
    run_steps(block, sequence("Loading a set"), direction, map_set, word)


def pages_used(bits):
    return (1 << bits) - 1


# ----------------------------------------------------------------------------
# Tables and words
# ----------------------------------------------------------------------------

def test_mode_table_lists_every_mode():
    rows = {row["Mode"]: row for row in table_with(section("Pages and level codes"), "Mode")}
    assert sorted(rows) == sorted(MODES)
    for mode, bits in MODE_BITS.items():
        row = rows[mode]
        assert parse_int(row["Bits per cell"], mode) == bits
        assert parse_range(row["Pages used"], mode) == bits - 1
        assert parse_range(row["Level codes"], mode) == (1 << bits) - 1
        if bits == 4:
            assert row["Repeated entries"] == "none"
        else:
            assert row["Repeated entries"] == "%d to 15" % (1 << bits)


@pytest.mark.parametrize("mode", MODES)
def test_words_match_tables(mode):
    forward, inverse, _ = worked_set(mode)
    words = mode_words(mode)
    assert words["forward"] == forward, "%s forward word 0x%016X, table 0x%016X" % (mode, words["forward"], forward)
    assert words["inverse"] == inverse, "%s inverse word 0x%016X, table 0x%016X" % (mode, words["inverse"], inverse)


@pytest.mark.parametrize("mode", MODES)
def test_pairs_invert(mode):
    bits = MODE_BITS[mode]
    forward, inverse, _ = mode_entries(mode)
    for value in range(16):
        assert inverse[forward[value]] == value & pages_used(bits), "%s tuple %d" % (mode, value)
    for level in range(1 << bits):
        assert forward[inverse[level]] == level, "%s level %d" % (mode, level)
    if bits == 4:
        assert model.invert(model.map_word(forward)) == model.map_word(inverse)


@pytest.mark.parametrize("mode", MODES)
def test_repeats_and_unused_pages(mode):
    bits = MODE_BITS[mode]
    period = 1 << bits
    forward, inverse, repeats = mode_entries(mode)
    for entry in range(16):
        assert forward[entry] < period, "%s forward entry %d uses level %d" % (mode, entry, forward[entry])
        assert forward[entry] == forward[entry % period], "%s forward entry %d" % (mode, entry)
        assert inverse[entry] == inverse[entry % period], "%s inverse entry %d" % (mode, entry)
        assert inverse[entry] & ~pages_used(bits) == 0, "%s inverse entry %d sets an unused page" % (mode, entry)
        assert repeats[entry] == (entry % period if entry >= period else None), \
            "%s entry %d: repeat column %r" % (mode, entry, repeats[entry])


@pytest.mark.parametrize("mode", MODES)
def test_adjacent_levels_differ_in_one_page(mode):
    bits = MODE_BITS[mode]
    _, inverse, _ = mode_entries(mode)

    # used level codes first, then across the repeats
    for levels in (range((1 << bits) - 1), range(15)):
        for level in levels:
            change = bin(inverse[level] ^ inverse[level + 1]).count("1")
            assert change == 1, "%s levels %d and %d differ in %d page bits" % (mode, level, level + 1, change)


@pytest.mark.parametrize("mode", MODES)
def test_worked_sets_are_the_model_mode_sets(mode):
    forward, inverse, _ = worked_set(mode)
    expected = model.subset_forward(MODE_BITS[mode])
    assert forward == expected, "%s forward table 0x%016X, model 0x%016X" % (mode, forward, expected)
    expected = model.subset_inverse(MODE_BITS[mode])
    assert inverse == expected, "%s inverse table 0x%016X, model 0x%016X" % (mode, inverse, expected)


def test_worked_sets_lead_the_workload_cases():
    for name, direction in (("prog", "forward"), ("read", "inverse")):
        path = os.path.join(ROOT, "tests", "cases", "workload_%s_side.hex" % name)
        with open(path) as handle:
            side = [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]
        words = [line & ((1 << 64) - 1) for line in side[:len(MODES)]]
        expected = [mode_words(mode)[direction] for mode in MODES]
        assert words == expected, "%s cases do not start with the worked sets" % name


# ----------------------------------------------------------------------------
# Chunks through the model
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("mode", MODES)
def test_round_trip_returns_used_pages(mode):
    bits = MODE_BITS[mode]
    forward, inverse, _ = worked_set(mode)
    rng = random.Random(bits)
    map_set = rng.randrange(model.SETS)
    block = fresh_block()
    load(block, model.PROG, map_set, forward)
    load(block, model.READ, map_set, inverse)
    block.write_register(model.ADDR_CONTROL, 3)

    pages = [rng.getrandbits(model.WORD_BITS) for _ in range(model.BEATS)]
    user = model.make_user(map_set, rng.randrange(16), rng.randrange(32))
    for beat, data in enumerate(pages):
        result = block.program_beat(data, beat == 63, user)
    levels, user_out = result
    assert user_out == user
    assert max(model.cell_levels(levels)) < 1 << bits

    for beat, data in enumerate(levels):
        result = block.read_beat(data, beat == 63, user)
    back, user_back = result
    assert user_back == user
    assert block.read_register(model.ADDR_STATUS) == 0, "%s sets flagged invalid" % mode

    # unused pages come back as zeros
    for page in range(4):
        expected = pages[16 * page:16 * page + 16] if page < bits else [0] * 16
        wrong = [beat for beat in range(16) if back[16 * page + beat] != expected[beat]]
        assert not wrong, "%s page %d differs on %d of 16 beats" % (mode, page, len(wrong))


@pytest.mark.parametrize("mode", MODES)
@pytest.mark.parametrize("direction_name", list(DIRECTIONS))
def test_invalid_set_uses_stored_word(mode, direction_name):
    direction = DIRECTIONS[direction_name]
    word = mode_words(mode)[direction_name]
    block = fresh_block()
    load(block, direction, 9, word)
    block.core_reset()
    block.write_register(model.ADDR_CONTROL, 3)

    rng = random.Random(1)
    data = [rng.getrandbits(model.WORD_BITS) for _ in range(model.BEATS)]
    user = model.make_user(9, 0, 0)
    push = block.program_beat if direction == model.PROG else block.read_beat
    for beat, value in enumerate(data):
        result = push(value, beat == 63, user)
    chunk = model.program_chunk if direction == model.PROG else model.read_chunk
    expected = chunk(data, word)
    wrong = [beat for beat in range(model.BEATS) if result[0][beat] != expected[beat]]
    assert not wrong, "%s chunk of an invalid set differs on %d of 64 beats" % (mode, len(wrong))

    flag = model.STATUS_PROG_MAP_INVALID if direction == model.PROG else model.STATUS_READ_MAP_INVALID
    counter = model.ADDR_PROG_CHUNKS if direction == model.PROG else model.ADDR_READ_CHUNKS
    assert block.read_register(model.ADDR_STATUS) == flag
    assert block.read_register(counter) == 1


# ----------------------------------------------------------------------------
# Register sequences
# ----------------------------------------------------------------------------

def test_register_table_matches_model():
    rows = table_with(section("Registers"), "Addr")
    assert rows, "no registers listed"
    for row in rows:
        assert getattr(model, "ADDR_" + row["Name"], None) == parse_int(row["Addr"], row["Name"]), row["Name"]


@pytest.mark.parametrize("mode", MODES)
def test_load_sequence_stores_set(mode):
    words = mode_words(mode)
    for direction_name, word in words.items():
        direction = DIRECTIONS[direction_name]
        block = fresh_block()
        load(block, direction, 100 + direction, word)
        store = block.stores[direction]
        assert store.read(100 + direction) == word, "%s %s set not stored" % (mode, direction_name)
        assert store.valid[100 + direction]
        assert sum(store.valid) == 1
        assert not any(block.stores[1 - direction].valid)


def test_load_steps_one_to_three_in_any_order():
    steps = sequence("Loading a set")
    word = mode_words("QLC")["forward"]
    for order in itertools.permutations(steps[:3]):
        block = fresh_block()
        run_steps(block, list(order) + steps[3:], model.READ, 17, word)
        assert block.stores[model.READ].read(17) == word


def test_repeat_load_needs_select_and_command_only():
    steps = sequence("Loading a set")
    short = [step for step in steps if step[3] in ("MAP_SEL", "MAP_CMD")]
    word = mode_words("TLC")["inverse"]
    block = fresh_block()
    run_steps(block, steps, model.READ, 3, word)
    run_steps(block, short, model.READ, 4, word)
    run_steps(block, short, model.PROG, 4, word)
    assert block.stores[model.READ].read(4) == word
    assert block.stores[model.PROG].read(4) == word


@pytest.mark.parametrize("mode", MODES)
def test_read_back_sequence(mode):
    words = mode_words(mode)
    block = fresh_block()
    for direction_name, word in words.items():
        load(block, DIRECTIONS[direction_name], 64, word)
    block.core_reset()
    for direction_name, word in words.items():
        direction = DIRECTIONS[direction_name]
        run_steps(block, sequence("Reading a set back"), direction, 64, word)
        assert not block.stores[direction].valid[64]


def test_example_loads_a_worked_pair():
    block = fresh_block()
    run_steps(block, sequence("Example"))
    loaded = {}
    for name, direction in DIRECTIONS.items():
        store = block.stores[direction]
        written = [map_set for map_set in range(model.SETS) if store.valid[map_set]]
        assert len(written) == 1, "example writes %s sets %s" % (name, written)
        loaded[name] = (written[0], store.read(written[0]))
    assert loaded["forward"][0] == loaded["inverse"][0]
    pairs = [mode for mode in MODES
             if mode_words(mode) == {"forward": loaded["forward"][1], "inverse": loaded["inverse"][1]}]
    assert pairs, "example loads no worked pair"


# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

def reset_state(block):
    return {
        "stored words": block.stores[model.PROG].read(5),
        "valid bits": block.stores[model.PROG].valid[5],
        "MAP_SEL": block.read_register(model.ADDR_MAP_SEL),
        "MAP_DATA_LO, MAP_DATA_HI": (block.read_register(model.ADDR_MAP_DATA_LO),
                                     block.read_register(model.ADDR_MAP_DATA_HI)),
        "STATUS map-invalid bits": block.read_register(model.ADDR_STATUS)
                                   & (model.STATUS_PROG_MAP_INVALID | model.STATUS_READ_MAP_INVALID),
    }


@pytest.mark.parametrize("column, action", [
    ("Core reset (rst_n)", "core_reset"),
    ("Register reset (reg_rst_n)", "register_reset"),
])
def test_reset_table_matches_model(column, action):
    rows = table_with(section("Resets"), column)
    block = fresh_block()
    load(block, model.PROG, 5, mode_words("QLC")["forward"])
    block.status = model.STATUS_PROG_MAP_INVALID | model.STATUS_READ_MAP_INVALID
    before = reset_state(block)
    getattr(block, action)()
    after = reset_state(block)
    assert sorted(row["Item"] for row in rows) == sorted(before)
    for row in rows:
        item, effect = row["Item"], row[column]
        assert effect in ("kept", "cleared"), "%s: %r" % (item, effect)
        if effect == "kept":
            assert after[item] == before[item], "%s not kept by %s" % (item, action)
        else:
            assert not after[item], "%s not cleared by %s" % (item, action)
