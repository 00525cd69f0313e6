import math
import random
from pathlib import Path

from crystal_model import (
    CHANNELS, PAIRS, WORDS, OP_REGISTER_WRITE, OP_REGISTER_READ, OP_TABLE_WRITE, OP_TABLE_READ,
    OP_FLOOD_WRITE, OP_FLOOD_READ, OP_FLOOD_CLEAR, TYPE_CONFIG, CrystalProcessor, anger_bins,
    column, config_packet, event_packet, flood_address, pack_entry, process_event, row,
    table_address, field,
)

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"

# light spread in SiPM pitches, wide for class 0 and narrow for class 1
SPREAD = (0.72, 0.50)
LOG_SCALE = 12.0

# steady traffic for the power windows of the workload and quarter runs, in
# which two events in nine are two-crystal events
STEADY_SEED = 111
STEADY_EVENTS = 96
STEADY_DOUBLES = (2, 9)


def crystal_centre(crystal):
    return ((crystal % 8) + 0.5) / 2, ((crystal // 8) + 0.5) / 2


def light_fractions(x, y, spread):
    weights = [math.exp(-((column(c) + 0.5 - x) ** 2 + (row(c) + 0.5 - y) ** 2) / (2 * spread ** 2))
               for c in range(CHANNELS)]
    total = sum(weights)
    return [w / total for w in weights]


def nearest_channel(x, y):
    return min(range(CHANNELS), key=lambda c: (column(c) + 0.5 - x) ** 2 + (row(c) + 0.5 - y) ** 2)


class LightModel:
    def __init__(self, seed):
        rng = random.Random(seed)
        self.entries = {}
        self.spreads = {}
        for block in range(4):
            for class_bit in (0, 1):
                entries = []
                spreads = []
                for crystal in range(64):
                    spread = SPREAD[class_bit] * (1 + 0.04 * block) * rng.uniform(0.96, 1.04)
                    x, y = crystal_centre(crystal)
                    fractions = [min(127, round(-math.log(f) * LOG_SCALE))
                                 for f in light_fractions(x, y, spread)]
                    offset = rng.randint(40, 55) if class_bit == 0 else rng.randint(100, 115)
                    slope = rng.randint(22, 40)
                    entries.append((fractions, offset, slope))
                    spreads.append(spread)
                self.entries[block, class_bit] = entries
                self.spreads[block, class_bit] = spreads

    def words(self, block, class_bit, pair):
        even = pack_entry(*self.entries[block, class_bit][2 * pair])
        odd = pack_entry(*self.entries[block, class_bit][2 * pair + 1])
        return [even[0], even[1], odd[0], odd[1]]

    def spot(self, rng, block, crystal, energy, class_bit=None):
        if class_bit is None:
            class_bit = rng.randrange(2)
        spread = self.spreads[block, class_bit][crystal] * rng.uniform(0.95, 1.05)
        x, y = crystal_centre(crystal)
        return [energy * f for f in light_fractions(x, y, spread)]

    def single(self, rng, block, crystal=None, energy=None, class_bit=None):
        if crystal is None:
            crystal = rng.randrange(64)
        if energy is None:
            energy = photopeak_or_compton(rng)
        return digitize(rng, self.spot(rng, block, crystal, energy, class_bit))

    def double(self, rng, block, first=None, second=None, energy=None):
        while True:
            a = rng.randrange(64) if first is None else first
            b = rng.randrange(64) if second is None else second
            peak_a = nearest_channel(*crystal_centre(a))
            peak_b = nearest_channel(*crystal_centre(b))
            if max(abs(row(peak_a) - row(peak_b)), abs(column(peak_a) - column(peak_b))) >= 2:
                break
        total = rng.gauss(3900, 150) if energy is None else energy
        share = rng.uniform(0.3, 0.7)
        light = [u + v for u, v in zip(self.spot(rng, block, a, total * share),
                                        self.spot(rng, block, b, total * (1 - share)))]
        return digitize(rng, light)


def photopeak_or_compton(rng):
    if rng.random() < 0.8:
        return rng.gauss(3900, 180)
    return rng.uniform(800, 3400)


def digitize(rng, light):
    energies = []
    for value in light:
        noisy = value + rng.gauss(0, 0.6 * math.sqrt(max(value, 0.0)) + 2.0)
        energies.append(min(4095, max(0, round(noisy))))
    return energies


def table_key(ram, word):
    return ("table", ram, word)


def flood_key(block, word):
    return ("flood", block, word)


class Run:
    def __init__(self, name, seed, light):
        self.name = name
        self.rng = random.Random(seed)
        self.light = light
        self.model = CrystalProcessor()
        self.segments = [([], [], [])]
        self.timestamp = self.rng.getrandbits(40)

        # possible contents of each SRAM word, oldest first, and none for unknown contents
        self.possible = {}
        self.segment_start = {}
        self.history = {}
        self.written = []
        self.flood_touched = [set() for _ in range(4)]
        self.tables_written = set()

    # stream

    def emit(self, packet, beats, alternatives=None):
        packets, out, alt = self.segments[-1]
        packets.append(packet)
        out.extend(beats)
        alt.extend(alternatives if alternatives is not None else beats)

    def tag(self):
        return self.rng.getrandbits(8)

    # word tracking

    def touch(self, key, value, exact=True):
        if key not in self.segment_start:
            self.segment_start[key] = self.possible.get(key)
            self.history[key] = []
        self.history[key].append(value)
        if exact:
            self.possible[key] = (value,)
        else:
            self.possible.pop(key, None)

    def settle(self):
        for key in self.history:
            self.segment_start[key] = self.possible.get(key)
            self.history[key] = []

    def reset(self):
        for key, values in self.history.items():
            start = self.segment_start[key]
            if start is None:
                self.possible.pop(key, None)
            else:
                self.possible[key] = tuple(dict.fromkeys(start + tuple(values)))
        self.previous_written = list(dict.fromkeys(self.written))
        self.segment_start = {}
        self.history = {}
        self.written = []
        self.flood_touched = [set() for _ in range(4)]
        self.model.reset()
        self.segments.append(([], [], []))

    def expect_read(self, packet, key, half):
        beat = self.model.push(packet)[0]
        values = self.possible.get(key)
        assert values is not None and len(values) <= 2, (self.name, key, values)
        if len(values) == 1:
            assert field(beat, 31, 0) == (values[0] >> (32 * half)) & 0xFFFFFFFF
        out = (beat & ~0xFFFFFFFF) | ((values[0] >> (32 * half)) & 0xFFFFFFFF)
        alt = (beat & ~0xFFFFFFFF) | ((values[-1] >> (32 * half)) & 0xFFFFFFFF)
        self.emit(packet, [out], [alt])

    # configuration packets

    def config(self, operation, **fields):
        packet = config_packet(operation, tag=self.tag(), **fields)
        self.emit(packet, self.model.push(packet))

    def write_register(self, block, index, value):
        self.config(OP_REGISTER_WRITE, block=block, word=index, data=value)

    def read_register(self, block, index):
        self.config(OP_REGISTER_READ, block=block, word=index)

    def setup_registers(self, block, scatter=300, doi=0x70, low=3400, high=4400):
        self.write_register(block, 0, (doi << 16) | scatter)
        self.write_register(block, 1, (high << 16) | low)

    def write_table(self, ram, word, data):
        self.config(OP_TABLE_WRITE, ram=ram, word=word, data=data)
        self.touch(table_key(ram, word), data)
        self.written.append(table_key(ram, word))

    def read_table(self, ram, word, half):
        packet = config_packet(OP_TABLE_READ, tag=self.tag(), ram=ram, word=word, half=half)
        self.expect_read(packet, table_key(ram, word), half)

    def write_flood(self, block, word, data):
        self.config(OP_FLOOD_WRITE, block=block, word=word, data=data)
        self.touch(flood_key(block, word), data)
        self.written.append(flood_key(block, word))

    def read_flood(self, block, word, half):
        packet = config_packet(OP_FLOOD_READ, tag=self.tag(), block=block, word=word, half=half)
        self.expect_read(packet, flood_key(block, word), half)

    def read_word(self, key):
        kind, unit, word = key
        for half in (0, 1):
            if kind == "table":
                self.read_table(unit, word, half)
            else:
                self.read_flood(unit, word, half)

    def clear_flood(self, block):
        self.config(OP_FLOOD_CLEAR, block=block)
        for word in range(WORDS):
            self.touch(flood_key(block, word), 0)
        self.flood_touched[block] = set()

    def load_tables(self, block, classes=(0, 1), pairs=range(PAIRS)):
        for class_bit in classes:
            for pair in pairs:
                address = table_address(block, class_bit, pair)
                for ram, data in enumerate(self.light.words(block, class_bit, pair)):
                    self.write_table(ram, address, data)

    def load_entries(self, block, class_bit, entries):
        for pair in range(PAIRS):
            even = pack_entry(*entries[2 * pair])
            odd = pack_entry(*entries[2 * pair + 1])
            for ram, data in enumerate((even[0], even[1], odd[0], odd[1])):
                self.write_table(ram, table_address(block, class_bit, pair), data)

    # events

    def event(self, block, energies, ignored=None, timestamp=None):
        if timestamp is None:
            timestamp = (self.timestamp + self.rng.randint(50, 4000)) % (1 << 40)
        self.timestamp = timestamp
        if ignored is None:
            ignored = self.rng.getrandbits(256) if self.rng.random() < 0.25 else 0
        packet = event_packet(block, self.timestamp, energies, ignored)
        self.event_packet(packet)

    def event_packet(self, packet):
        block = field(packet, 239, 238)
        energies = [field(packet, 12 * c + 11, 12 * c) for c in range(CHANNELS)]
        if sum(energies):
            record = process_event(energies, block, self.model.registers[block], self.model.tables)
            for class_bit in record["classes"]:
                for pair in range(PAIRS):
                    for ram in range(4):
                        values = self.possible.get(table_key(ram, table_address(block, class_bit, pair)))
                        assert values is not None and len(values) == 1, (self.name, block, class_bit)
            x, y = anger_bins(energies)
            key = flood_key(block, flood_address(x, y))
            exact = key in self.possible and len(self.possible[key]) == 1
            self.emit(packet, self.model.push(packet))
            self.touch(key, self.model.flood[block][key[2]], exact)
            self.flood_touched[block].add(key[2])
        else:
            self.emit(packet, self.model.push(packet))

    def single(self, block, **options):
        self.event(block, self.light.single(self.rng, block, **options))

    def double(self, block, **options):
        # redraw until the current thresholds split the event
        while True:
            energies = self.light.double(self.rng, block, **options)
            record = process_event(energies, block, self.model.registers[block], self.model.tables)
            if record["scatter"]:
                break
        self.event(block, energies)

    def zero(self, block):
        self.event(block, [0] * CHANNELS)

    def steady(self, blocks, count):
        # a generator of its own gives every run that calls this the same events
        # after the same set-up, so that power is compared on one mix
        own_rng, self.rng = self.rng, random.Random(STEADY_SEED)
        doubles, period = STEADY_DOUBLES
        for index in range(count):
            block = blocks[index % len(blocks)]
            if (index + 1) * doubles // period > index * doubles // period:
                self.double(block)
            else:
                self.single(block)
        self.rng = own_rng

    def mixed(self, blocks, count, config_rate=0.0):
        for _ in range(count):
            block = self.rng.choice(blocks)
            draw = self.rng.random()
            if draw < 0.03:
                self.zero(block)
            elif draw < 0.25:
                self.double(block)
            else:
                self.single(block)
            if self.rng.random() < config_rate:
                self.random_config(blocks)

    def random_config(self, blocks):
        block = self.rng.choice(blocks)
        choice = self.rng.randrange(4)
        if choice == 0:
            self.read_register(block, self.rng.randrange(2))
        elif choice == 1:
            self.setup_registers(block, scatter=self.rng.randint(150, 500), doi=self.rng.randint(0x60, 0x80),
                                 low=self.rng.randint(2800, 3600), high=self.rng.randint(4000, 4600))
        elif choice == 2:
            address = table_address(block, self.rng.randrange(2), self.rng.randrange(PAIRS))
            if all(table_key(ram, address) in self.possible for ram in range(4)):
                self.read_table(self.rng.randrange(4), address, self.rng.randrange(2))
            else:
                self.read_register(block, 0)
        else:
            touched = sorted(self.flood_touched[block])
            if touched:
                self.read_flood(block, self.rng.choice(touched), self.rng.randrange(2))
            else:
                self.read_register(block, 1)

    def final_reads(self, blocks, extra=4):
        for block in blocks:
            words = set(self.flood_touched[block])
            others = [w for w in range(WORDS) if w not in words and flood_key(block, w) in self.possible]
            words.update(self.rng.sample(others, min(extra, len(others))))
            for word in sorted(words):
                self.read_word(flood_key(block, word))

    # output

    def cycles(self, event_period=32):
        # engine-bound events, about six cycles per configuration packet
        total = 0
        for packets, out, _ in self.segments:
            for beat in out:
                if field(beat, 63, 62) == 1:
                    total += event_period * (2 if field(beat, 50, 50) else 1)
                elif field(beat, 63, 62) == 3:
                    total += 6
            total += 256 * sum(1 for p in packets if field(p, 255, 248) == (TYPE_CONFIG << 4) | OP_FLOOD_CLEAR)
        return total

    def write(self):
        packets = [p for segment in self.segments for p in segment[0]]
        out = [b for segment in self.segments for b in segment[1]]
        alt = [b for segment in self.segments for b in segment[2]]
        (CASES / f"{self.name}.in.hex").write_text("".join(f"{p:064x}\n" for p in packets))
        (CASES / f"{self.name}.out.hex").write_text("".join(f"{b:016x}\n" for b in out))
        (CASES / f"{self.name}.alt.hex").write_text("".join(f"{b:016x}\n" for b in alt))
        lengths = [len(self.segments)]
        for segment in self.segments:
            lengths += [len(segment[0]), len(segment[1])]
        (CASES / f"{self.name}.len.hex").write_text("".join(f"{n:x}\n" for n in lengths))


# runs

def setup_blocks(run, blocks):
    for block in blocks:
        run.setup_registers(block, scatter=250 + 50 * block, doi=0x68 + 8 * block)
        run.load_tables(block)
        run.clear_flood(block)


def longest_event_run(run):
    longest = length = 0
    for packet in run.segments[-1][0]:
        length = length + 1 if field(packet, 255, 252) == 1 else 0
        longest = max(longest, length)
    return longest


def workload(light):
    run = Run("workload", 101, light)
    blocks = [0, 1, 2, 3]
    setup_blocks(run, blocks)
    for index in range(64):
        run.single(blocks[index % 4])

    # the power window is the longest run of events, so the steady traffic is
    # set apart from the single-crystal run and must stay the longest
    run.read_register(0, 0)
    run.steady(blocks, STEADY_EVENTS)
    run.read_register(0, 1)
    run.mixed(blocks, 236, config_rate=0.08)
    run.read_table(1, table_address(2, 1, 7), 1)
    run.final_reads(blocks)
    assert longest_event_run(run) == STEADY_EVENTS, longest_event_run(run)
    return run


def idle(light):
    run = Run("idle", 102, light)
    run.setup_registers(0, doi=0xFF)
    run.load_tables(0, classes=(0,))
    run.clear_flood(0)
    for _ in range(6):
        run.single(0)
    run.double(0)
    run.zero(0)
    run.final_reads([0])
    return run


def quarter(light):
    run = Run("quarter", 103, light)
    blocks = [0, 1, 2, 3]
    setup_blocks(run, blocks)
    run.steady(blocks, STEADY_EVENTS)
    run.final_reads(blocks)
    return run


def latency(light):
    run = Run("latency", 104, light)
    run.setup_registers(3, scatter=300, doi=0x70)
    run.load_tables(3)
    run.clear_flood(3)
    for _ in range(4):
        run.single(3)
        run.double(3)
    run.final_reads([3])
    return run


def double(light):
    run = Run("double", 105, light)
    blocks = [2, 3]
    for block in blocks:
        run.setup_registers(block, scatter=200, doi=0x6C)
        run.load_tables(block)
        run.clear_flood(block)
    for index in range(40):
        run.double(blocks[index % 2])
    for index in range(24):
        block = blocks[index % 2]
        if index % 2:
            run.single(block)
        else:
            # crystals 0 and 63 peak at channels 0 and 15
            run.double(block, first=0, second=63)
    run.final_reads(blocks)
    return run


def config(light):
    run = Run("config", 106, light)
    rng = run.rng
    block = 1

    # register write and read, masks and bad indices
    run.write_register(block, 0, 0xFFFFFFFF)
    run.read_register(block, 0)
    run.write_register(block, 1, 0x89ABCDEF)
    run.read_register(block, 1)
    run.read_register(3, 0)
    run.read_register(3, 1)
    run.write_register(block, 2, 0x12345678)
    run.read_register(block, 0x80)
    run.read_register(block, 0xFF)
    run.config(OP_REGISTER_WRITE, block=2, ram=3, half=1, word=0, data=0xFFFF_FFFF_0040_0123)
    run.read_register(2, 0)

    # unknown types and operations
    for packet_type in (0, 3, 15):
        packet = config_packet(rng.randrange(16), tag=run.tag(), block=rng.randrange(4), ram=rng.randrange(4),
                               half=rng.randrange(2), word=rng.randrange(256), packet_type=packet_type)
        run.emit(packet, run.model.push(packet))
    for operation in range(7, 16):
        run.config(operation, block=rng.randrange(4), ram=rng.randrange(4), word=rng.randrange(256))

    # tables and flood map
    run.setup_registers(block, scatter=300, doi=0x70, low=3500, high=4300)
    run.load_tables(block)
    run.clear_flood(block)
    address = table_address(block, 0, 9)
    for ram in range(4):
        run.read_table(ram, address, 0)
        run.read_table(ram, address, 1)
    run.write_flood(block, 17, 0x0004_0003_0002_0001)
    run.read_flood(block, 17, 0)
    run.read_flood(block, 17, 1)

    # register changes between events
    crystal = 27
    spot = light.single(rng, block, crystal=crystal, energy=3900, class_bit=0)
    run.event(block, spot)
    run.write_register(block, 0, (0x20 << 16) | 300)
    run.event(block, spot)
    run.write_register(block, 1, (3000 << 16) | 2000)
    run.event(block, spot)
    run.write_register(block, 1, (sum(spot) << 16) | sum(spot))
    run.event(block, spot)
    run.setup_registers(block, scatter=300, doi=0x70, low=3500, high=4300)
    pair_spot = light.double(rng, block, first=9, second=54, energy=3900)
    run.event(block, pair_spot)
    run.write_register(block, 0, (0x70 << 16) | 0xFFF)
    run.event(block, pair_spot)
    run.write_register(block, 0, (0x70 << 16) | 300)
    run.event(block, pair_spot)

    # table write between events moves the winner to crystal 0
    record = process_event(spot, block, run.model.registers[block], run.model.tables)
    fractions = light.entries[block, record["classes"][0]][record["crystal"]][0]
    words = pack_entry(fractions, 0, 255)
    address = table_address(block, record["classes"][0], 0)
    run.event(block, spot)
    run.write_table(0, address, words[0])
    run.write_table(1, address, words[1])
    run.event(block, spot)
    run.read_table(0, address, 1)

    # error packets and flood operations between events
    run.event(block, spot)
    run.config(9, block=block)
    run.event(block, spot)
    packet = config_packet(0, tag=run.tag(), block=block, packet_type=7)
    run.emit(packet, run.model.push(packet))
    run.event(block, spot)
    x, y = anger_bins(spot)
    word = flood_address(x, y)
    run.read_flood(block, word, 0)
    run.read_flood(block, word, 1)
    run.write_flood(block, word, 0x0100_0200_0300_0400)
    run.event(block, spot)
    run.read_flood(block, word, (x % 4) // 2)
    run.clear_flood(block)
    run.event(block, spot)
    run.mixed([block], 12, config_rate=0.3)
    run.read_register(block, 0)
    run.read_register(block, 1)
    run.final_reads([block])
    return run


def flood(light):
    run = Run("flood", 107, light)
    rng = run.rng
    block = 2
    run.setup_registers(block, doi=0xFF)
    run.load_tables(block, classes=(0,))
    run.clear_flood(block)

    pool = {}
    for _ in range(600):
        energies = light.single(rng, block, energy=rng.gauss(3900, 150), class_bit=0)
        pool.setdefault(anger_bins(energies), energies)
    bins = sorted(pool)
    by_word = {}
    for x, y in bins:
        by_word.setdefault(flood_address(x, y), []).append((x, y))
    shared = [word for word, members in by_word.items() if len(members) >= 2]
    a, b, c, d = rng.sample(bins, 4)

    # same counter back to back, then neighbours in one word
    for _ in range(4):
        run.event(block, pool[a])
    first, second = by_word[shared[0]][:2]
    for _ in range(3):
        run.event(block, pool[first])
        run.event(block, pool[second])

    # different words, then a word again after another
    for bin_ in (b, c, d, b, c, b, d, d, a, b, a):
        run.event(block, pool[bin_])

    # saturation
    x, y = c
    word = flood_address(x, y)
    position = 16 * (x % 4)
    value = run.model.flood[block][word]
    value = (value & ~(0xFFFF << position)) | (0xFFFE << position)
    run.write_flood(block, word, value)
    for _ in range(3):
        run.event(block, pool[c])
    x, y = d
    word = flood_address(x, y)
    run.write_flood(block, word, 0xFFFF_FFFF_FFFF_FFFF)
    run.event(block, pool[d])
    run.event(block, pool[d])
    run.read_flood(block, word, 0)
    run.read_flood(block, word, 1)

    # burst after idle, mostly on a few words
    run.read_register(block, 0)
    for bin_ in (a, a, first, second, b, a, c, d, d, first):
        run.event(block, pool[bin_])
    for _ in range(16):
        run.event(block, pool[rng.choice([a, b, first, second] + bins[:8])])
    run.final_reads([block], extra=8)
    return run


def backpressure(light):
    run = Run("backpressure", 108, light)
    blocks = [0, 3]
    for block in blocks:
        run.setup_registers(block, scatter=280, doi=0x6C)
        run.load_tables(block)
        run.clear_flood(block)
    run.mixed(blocks, 120, config_rate=0.1)
    run.final_reads(blocks)
    return run


def reset(light):
    run = Run("reset", 109, light)
    rng = run.rng
    block = 0
    scratch = [(ram, table_address(3, 1, pair)) for pair in range(8) for ram in range(4)]

    # first segment, whose set-up is taken as complete before the first cut
    run.setup_registers(block, doi=0xFF)
    run.load_tables(block, classes=(0,))
    for ram, address in scratch:
        run.write_table(ram, address, rng.getrandbits(64))
    run.clear_flood(block)
    run.clear_flood(3)
    run.settle()

    for segment in range(4):
        if segment:
            run.reset()
            for key in run.previous_written:
                run.read_word(key)
            for key in [table_key(2, table_address(3, 1, 7)), table_key(0, table_address(block, 0, 3)),
                        flood_key(3, 200 + segment)]:
                run.read_word(key)
            run.setup_registers(block, doi=0xFF)
            run.clear_flood(block)

        run.mixed([block], 6)
        ram, address = scratch[2 * segment]
        run.write_table(ram, address, rng.getrandbits(64))
        run.mixed([block], 4)
        run.write_flood(3, 2 * segment, rng.getrandbits(64))
        run.write_register(block, 0, (0xFF << 16) | 200)
        run.mixed([block], 6)
        ram, address = scratch[2 * segment + 1]
        run.write_table(ram, address, rng.getrandbits(64))
        run.write_flood(3, 2 * segment + 1, rng.getrandbits(64))
        run.mixed([block], 8)
        run.final_reads([block], extra=2)
    return run


def ready_reset(light):
    run = Run("ready_reset", 111, light)
    rng = run.rng
    blocks = [1, 2]
    scratch = [(ram, table_address(3, 0, pair)) for pair in range(8) for ram in range(4)]

    # set-up, taken as complete before the first cut
    for block in blocks:
        run.setup_registers(block, scatter=260 + 40 * block, doi=0x70)
        run.load_tables(block)
        run.clear_flood(block)
    for ram, address in scratch:
        run.write_table(ram, address, rng.getrandbits(64))
    run.clear_flood(3)
    run.settle()

    # settled words need no read-back after the first cut
    run.written = []

    for segment in range(8):
        if segment:
            run.reset()
            for key in run.previous_written:
                run.read_word(key)
            for key in [table_key(1, table_address(3, 0, 7)), table_key(3, table_address(2, 1, 5)),
                        flood_key(3, 100 + segment)]:
                run.read_word(key)
            for block in blocks:
                run.setup_registers(block, scatter=260 + 40 * block, doi=0x70)
                run.clear_flood(block)

        run.mixed(blocks, 10, config_rate=0.1)
        ram, address = scratch[segment]
        run.write_table(ram, address, rng.getrandbits(64))
        run.mixed(blocks, 8, config_rate=0.1)
        run.write_flood(3, 2 * segment, rng.getrandbits(64))
        run.write_flood(3, 2 * segment + 1, rng.getrandbits(64))
        run.mixed(blocks, 12, config_rate=0.1)
        run.final_reads(blocks, extra=1)
    return run


def directed(light):
    run = Run("directed", 110, light)
    block = 0
    run.setup_registers(block, scatter=250, doi=45, low=0, high=0xFFFF)
    # offset 40 and slope 64 for every crystal, so the fine bins follow the peak mantissas
    for class_bit in (0, 1):
        entries = [(fractions, 40, 64) for fractions, _, _ in light.entries[block, class_bit]]
        run.load_entries(block, class_bit, entries)
    run.clear_flood(block)

    shoulder = [900, 600, 350, 100] + [50] * 12
    split = [960, 480, 0, 0, 480, 480, 0, 0, 0, 0, 420, 420, 0, 0, 420, 840]
    equidistant = [1200, 300, 200, 0, 300, 250, 0, 0, 200, 0, 900, 300, 0, 0, 300, 100]
    events = [
        [0] * 16,
        [700] * 16,
        [1000, 300, 0, 0, 300, 100, 0, 0, 0, 0, 100, 300, 0, 0, 300, 1000],
        equidistant,
        [4095] * 16,
        shoulder,
        shoulder[:15] + [300],
        split,
        [3000] + [0] * 15,
        [0] * 15 + [3000],
        [4095] + [0] * 15,
        [1] + [0] * 15,
        [0, 0, 0, 0, 0, 2000, 1000, 0, 0, 1000, 500, 0, 0, 0, 0, 0],
    ]
    for energies in events:
        run.event(block, energies, ignored=0)

    # threshold edges: a second peak at the scatter threshold does not split
    run.write_register(block, 0, (45 << 16) | 300)
    run.event(block, shoulder[:15] + [300], ignored=0)
    run.write_register(block, 0, (45 << 16) | 299)
    run.event(block, shoulder[:15] + [300], ignored=0)

    # a peak mantissa equal to the DOI threshold selects class 1
    run.write_register(block, 0, (60 << 16) | 250)
    run.event(block, split, ignored=0)
    run.write_register(block, 0, (61 << 16) | 250)
    run.event(block, split, ignored=0)

    # window edges
    total = sum(shoulder)
    for low, high in ((total, total), (total + 1, 0xFFFF), (0, total - 1), (0, total)):
        run.write_register(block, 1, (high << 16) | low)
        run.event(block, shoulder, ignored=0)

    # equal scores in every crystal, with the fine bin saturated or zero
    flat = [[20] * 8 + [90] * 8] * 64
    run.setup_registers(1, scatter=250, doi=45, low=0, high=0xFFFF)
    run.load_entries(1, 0, [(f, 0, 255) for f in flat])
    run.load_entries(1, 1, [(f, 250, 255) for f in flat])
    run.clear_flood(1)
    run.event(1, [100] * 16, ignored=0)
    run.event(1, split, ignored=0)
    run.event(1, [3000] + [0] * 15, ignored=0)

    # largest timestamp and ignored fields
    run.event(block, split, ignored=(1 << 256) - 1, timestamp=(1 << 40) - 1)
    run.event(block, [0] * 16, ignored=(1 << 256) - 1, timestamp=(1 << 40) - 1)
    run.event(block, [4095] * 16, ignored=0, timestamp=0)
    run.final_reads([0, 1])
    return run


# flood energy gate

FLOOD_WINDOW = 1 << 31
GATE_LOW = 3400
GATE_HIGH = 4400


def gate_thresholds(block, flood_window):
    return (FLOOD_WINDOW if flood_window else 0) | (0xFF << 16) | (250 + 50 * block)


def gate_registers(run, block, flood_window, low=GATE_LOW, high=GATE_HIGH):
    run.write_register(block, 0, gate_thresholds(block, flood_window))
    run.write_register(block, 1, (high << 16) | low)


def class_zero(run, block, energies, scatter=0):
    record = process_event(energies, block, run.model.registers[block], run.model.tables)
    return record["scatter"] == scatter and set(record["classes"]) == {0}


def gate_single(run, block, energy):
    while True:
        energies = run.light.single(run.rng, block, energy=energy, class_bit=0)
        if class_zero(run, block, energies):
            return energies


def gate_double(run, block, energy, first=None, second=None):
    while True:
        energies = run.light.double(run.rng, block, first=first, second=second, energy=energy)
        if class_zero(run, block, energies, scatter=1):
            return energies


def scaled(energies, factor):
    return [min(4095, round(e * factor)) for e in energies]


# an event in the window and events outside it on the same counter, or on
# other counters of the same word
def gate_hits(run, block, outside, same_counter=True):
    while True:
        inside = gate_single(run, block, 3900)
        if same_counter:
            others = [scaled(inside, energy / sum(inside)) for energy in outside]
        else:
            others = [gate_single(run, block, energy) for energy in outside]
        bins = [anger_bins(energies) for energies in others]
        if same_counter and any(other != anger_bins(inside) for other in bins):
            continue
        if not same_counter and any(other[0] == anger_bins(inside)[0] for other in bins):
            continue
        if all(flood_address(*other) == flood_address(*anger_bins(inside)) for other in bins) and \
                all(class_zero(run, block, energies) for energies in others):
            return [inside] + others


def counter_word(energies):
    x, y = anger_bins(energies)
    return flood_address(x, y), (x % 4) // 2


def read_counter(run, block, energies):
    word, half = counter_word(energies)
    run.read_flood(block, word, half)


def read_both_halves(run, block, energies):
    run.read_word(flood_key(block, counter_word(energies)[0]))


def gate_traffic(run, blocks, count, change_rate):
    for _ in range(count):
        block = run.rng.choice(blocks)
        draw = run.rng.random()
        if draw < 0.03:
            run.zero(block)
        elif draw < 0.25:
            run.event(block, gate_double(run, block, run.rng.gauss(3900, 400)))
        else:
            run.event(block, gate_single(run, block, run.rng.uniform(2600, 4800)))
        if run.rng.random() < change_rate:
            block = run.rng.choice(blocks)
            choice = run.rng.randrange(3)
            if choice == 0:
                run.write_register(block, 0, gate_thresholds(block, run.rng.randrange(2)))
            elif choice == 1:
                low = run.rng.randint(2800, 4000)
                high = run.rng.randint(3400, 4600)
                run.write_register(block, 1, (high << 16) | low)
            else:
                run.read_register(block, 0)


def flood_window(light):
    run = Run("flood_window", 112, light)
    blocks = [0, 1, 2, 3]

    # set-up, taken as complete before the first cut
    for block in blocks:
        gate_registers(run, block, 0)
        run.load_tables(block, classes=(0,))
        run.clear_flood(block)
    run.settle()
    run.written = []

    # read-back of the bit with the other fields
    for block in blocks:
        run.read_register(block, 0)
    for data in (0x8000_0000, 0xFFFF_FFFF, 0x7FFF_FFFF, 0x80FF_012C):
        run.write_register(1, 0, data)
        run.read_register(1, 0)
        run.read_register(0, 0)
    run.config(OP_REGISTER_WRITE, block=2, word=0, data=0x0000_0000_80FF_0190)
    run.read_register(2, 0)
    run.config(OP_REGISTER_WRITE, block=3, word=0, data=0x8000_0000_00FF_01C2)
    run.read_register(3, 0)
    for block in blocks:
        run.read_register(block, 0)

    # window edges in every block, with the bit set and clear
    for block in blocks:
        energies = gate_single(run, block, 3900)
        total = sum(energies)
        for bit in (1, 0):
            gate_registers(run, block, bit)
            for low, high in ((total + 1, 0xFFFF), (total, 0xFFFF), (0, total), (0, total - 1), (total, total),
                              (total + 1, total - 1), (total + 1, total), (total, total - 1), (GATE_HIGH, GATE_LOW)):
                run.write_register(block, 1, (high << 16) | low)
                run.event(block, energies)
                read_counter(run, block, energies)
            run.read_register(block, 0)

    # two-crystal events, decided by the whole event's energy
    for block, (first, second) in ((1, (9, 54)), (2, (0, 63))):
        energies = gate_double(run, block, 3900, first=first, second=second)
        record = process_event(energies, block, run.model.registers[block], run.model.tables)
        total = record["energy"]
        parts = sorted((record["reported_energy"], record["other_energy"]))
        gate_registers(run, block, 1)
        for low, high in ((total, total), (total + 1, 0xFFFF), (0, total - 1), (0, total), (parts[1], parts[1]),
                          (parts[0], parts[0]), (parts[0], parts[1]), (parts[1], total - 1), (parts[0], total)):
            run.write_register(block, 1, (high << 16) | low)
            run.event(block, energies)
            read_counter(run, block, energies)
        gate_registers(run, block, 0, low=total + 1)
        run.event(block, energies)
        read_counter(run, block, energies)

    # back-to-back hits on one word, gated out and counted in every order;
    # the register read before each group drains the datapath, so that the
    # group's increments come three cycles apart
    block = 2
    gate_registers(run, block, 1)
    inside, below, above = gate_hits(run, block, (2300, 4700))
    neighbour_inside, neighbour_below = gate_hits(run, block, (2300,), same_counter=False)
    groups = [
        (inside, below), (below, inside), (inside, below, inside), (below, inside, below),
        (inside, inside, below, inside), (below, below, inside, inside), (inside, below, below, inside),
        (inside, above, inside), (above, inside, above), (inside, inside, above, above, inside),
        (neighbour_inside, neighbour_below, neighbour_inside), (neighbour_below, neighbour_inside),
        (neighbour_inside, neighbour_below),
    ]
    for group in groups:
        run.read_register(block, 0)
        for energies in group:
            run.event(block, energies)
        read_both_halves(run, block, group[0])

    # the same with the bit clear, every hit counted
    gate_registers(run, block, 0)
    for group in groups[:4]:
        run.read_register(block, 1)
        for energies in group:
            run.event(block, energies)
        read_both_halves(run, block, group[0])

    # blocks in turn with different bits and windows, so that each decision
    # must take the loading event's own block
    settings = {0: (1, GATE_LOW, GATE_HIGH), 1: (0, GATE_LOW, GATE_HIGH), 2: (1, 0, 3000), 3: (1, GATE_LOW, GATE_HIGH)}
    for block, (bit, low, high) in settings.items():
        gate_registers(run, block, bit, low=low, high=high)
    pairs = {block: gate_hits(run, block, (2300,)) for block in blocks}
    order = [(0, 1), (1, 0), (0, 0), (1, 1), (2, 1), (3, 0), (2, 0), (3, 1), (0, 1), (2, 0), (1, 1), (3, 1)]
    for _ in range(2):
        run.read_register(0, 1)
        for block, choice in order:
            run.event(block, pairs[block][choice])
        for block in blocks:
            read_both_halves(run, block, pairs[block][0])

    # register writes between events, each event taking the registers before it
    block = 3
    inside, below = pairs[block]
    for reads in (True, False):
        gate_registers(run, block, 0)
        steps = [(0, gate_thresholds(block, 0)), (0, gate_thresholds(block, 1)), (0, gate_thresholds(block, 0)),
                 (0, gate_thresholds(block, 1)), (1, (GATE_HIGH << 16) | 2000), (1, (GATE_HIGH << 16) | GATE_LOW),
                 (0, gate_thresholds(block, 0)), (1, (2000 << 16) | GATE_LOW), (0, gate_thresholds(block, 1))]
        for index, data in steps:
            run.write_register(block, index, data)
            run.event(block, below)
            run.event(block, inside)
            if reads:
                read_both_halves(run, block, inside)
        read_both_halves(run, block, inside)

    # zero-sum events with the window open down to zero
    for block in blocks:
        gate_registers(run, block, 1, low=0, high=0xFFFF)
        run.zero(block)
    run.read_register(0, 0)

    # random traffic and register changes
    for block in blocks:
        gate_registers(run, block, block % 2)
    gate_traffic(run, blocks, 90, 0.2)
    run.final_reads(blocks)

    # reset in mid-traffic with the bit set, then the bit at its reset value
    # under a narrow window
    for cut in range(2):
        for block in blocks:
            gate_registers(run, block, 1, low=3700, high=4100)
        gate_traffic(run, blocks, 24, 0)

        run.reset()
        for block in blocks:
            run.read_register(block, 0)
            run.read_register(block, 1)
            run.clear_flood(block)
            run.write_register(block, 1, (4100 << 16) | 3700)
        for _ in range(20):
            block = run.rng.choice(blocks)
            run.event(block, gate_single(run, block, run.rng.choice((2600, 3900, 4700))))
        run.final_reads(blocks, extra=1)
        for block in blocks:
            run.read_register(block, 0)
        for block in blocks:
            gate_registers(run, block, int(block == 1 + cut), low=3700, high=4100)
        gate_traffic(run, blocks, 20, 0.1)
        run.final_reads(blocks, extra=1)
    return run


RUNS = [workload, idle, quarter, latency, double, config, flood, backpressure, reset, ready_reset, directed,
        flood_window]


def main():
    CASES.mkdir(parents=True, exist_ok=True)
    light = LightModel(7)
    for make in RUNS:
        run = make(light)
        run.write()
        packets = sum(len(s[0]) for s in run.segments)
        beats = sum(len(s[1]) for s in run.segments)
        print(f"{run.name:13s} segments {len(run.segments)} packets {packets:5d} beats {beats:5d} "
              f"cycles about {run.cycles()}")


if __name__ == "__main__":
    main()
