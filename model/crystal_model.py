CHANNELS = 16
BLOCKS = 4
PAIRS = 32
WORDS = 256

TYPE_EVENT = 1
TYPE_CONFIG = 2

OP_REGISTER_WRITE = 0
OP_REGISTER_READ = 1
OP_TABLE_WRITE = 2
OP_TABLE_READ = 3
OP_FLOOD_WRITE = 4
OP_FLOOD_READ = 5
OP_FLOOD_CLEAR = 6

STATUS_DONE = 0
STATUS_UNKNOWN_TYPE = 1
STATUS_UNKNOWN_OPERATION = 2
STATUS_BAD_REGISTER = 3

KIND_FIRST = 1
KIND_SECOND = 2
KIND_RESPONSE = 3

REGISTER_MASKS = (0x80FF0FFF, 0xFFFFFFFF)
REGISTER_RESET = (0x00800FFF, 0xFFFF0000)

MASK64 = (1 << 64) - 1


def field(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def row(channel):
    return channel // 4


def column(channel):
    return channel % 4


def are_neighbours(a, b):
    return a != b and abs(row(a) - row(b)) <= 1 and abs(column(a) - column(b)) <= 1


NEIGHBOURS = [[n for n in range(CHANNELS) if are_neighbours(c, n)] for c in range(CHANNELS)]


def distance_squared(a, b):
    return (row(a) - row(b)) ** 2 + (column(a) - column(b)) ** 2


# front end

def shift_of(total):
    return max(total.bit_length() - 1 - 7, 0)


def mantissas(energies, total):
    shift = shift_of(total)
    return [e >> shift for e in energies]


def peak_channel(energies):
    return max(range(CHANNELS), key=lambda c: (energies[c], -c))


def is_local_peak(energies, c):
    return all(energies[n] < energies[c] or (energies[n] == energies[c] and n > c)
               for n in NEIGHBOURS[c])


def second_peak(energies, peak):
    candidates = [c for c in range(CHANNELS)
                  if c != peak and not are_neighbours(c, peak) and is_local_peak(energies, c)]
    if not candidates:
        return None
    return max(candidates, key=lambda c: (energies[c], -c))


def split(energies, peak, second):
    first = [0] * CHANNELS
    other = [0] * CHANNELS
    for c in range(CHANNELS):
        if distance_squared(c, second) < distance_squared(c, peak):
            other[c] = energies[c]
        else:
            first[c] = energies[c]
    return first, other


def doi_class(peak_mantissa, threshold):
    return 1 if peak_mantissa >= threshold else 0


# table entries and likelihood search

def table_address(block, doi_class_bit, pair):
    return (block << 6) | (doi_class_bit << 5) | pair


def unpack_entry(low_word, high_word):
    fractions = [field(low_word, 7 * j + 6, 7 * j) for j in range(8)]
    fractions += [field(high_word, 7 * j + 6, 7 * j) for j in range(8)]
    return fractions, field(low_word, 63, 56), field(high_word, 63, 56)


def pack_entry(fractions, offset, slope):
    low = offset << 56
    high = slope << 56
    for j in range(8):
        low |= (fractions[j] & 0x7F) << (7 * j)
        high |= (fractions[8 + j] & 0x7F) << (7 * j)
    return low, high


def crystal_entry(tables, block, doi_class_bit, crystal):
    address = table_address(block, doi_class_bit, crystal // 2)
    lane = crystal % 2
    return unpack_entry(tables[2 * lane][address], tables[2 * lane + 1][address])


def score(mantissa, fractions):
    return sum(m * f for m, f in zip(mantissa, fractions))


def likelihood_search(tables, block, doi_class_bit, mantissa):
    best = None
    for crystal in range(2 * PAIRS):
        fractions, offset, slope = crystal_entry(tables, block, doi_class_bit, crystal)
        value = score(mantissa, fractions)
        if best is None or value < best[0]:
            best = (value, crystal, offset, slope)
    return best[1], best[2], best[3]


def fine_doi(peak_mantissa, offset, slope):
    t = peak_mantissa - offset
    if t <= 0:
        return 0
    return min(7, (t * slope) >> 8)


# anger position and flood map

def anger_bins(energies):
    total = sum(energies)
    nx = sum(e * column(c) for c, e in enumerate(energies))
    ny = sum(e * row(c) for c, e in enumerate(energies))
    return min(31, (32 * nx) // (3 * total)), min(31, (32 * ny) // (3 * total))


def flood_address(x, y):
    return (y << 3) | (x >> 2)


def flood_increment(word, x):
    position = 16 * (x % 4)
    count = (word >> position) & 0xFFFF
    if count == 0xFFFF:
        return word
    return (word & ~(0xFFFF << position) & MASK64) | ((count + 1) << position)


def flood_counts(registers, record):
    return not field(registers[0], 31, 31) or record["window"] == 1


# event processing

def scan(tables, block, energies, peak, doi_threshold):
    total = sum(energies)
    mantissa = mantissas(energies, total)
    class_bit = doi_class(mantissa[peak], doi_threshold)
    crystal, offset, slope = likelihood_search(tables, block, class_bit, mantissa)
    return {"crystal": crystal, "doi": fine_doi(mantissa[peak], offset, slope),
            "energy": total, "class": class_bit, "peak_mantissa": mantissa[peak]}


def process_event(energies, block, registers, tables):
    scatter_threshold = field(registers[0], 11, 0)
    doi_threshold = field(registers[0], 23, 16)
    window_low = field(registers[1], 15, 0)
    window_high = field(registers[1], 31, 16)

    total = sum(energies)
    peak = peak_channel(energies)
    second = second_peak(energies, peak)
    scatter = second is not None and energies[second] > scatter_threshold

    if scatter:
        first_energies, second_energies = split(energies, peak, second)
        first = scan(tables, block, first_energies, peak, doi_threshold)
        other = scan(tables, block, second_energies, second, doi_threshold)
        classes = [first["class"], other["class"]]
        if other["energy"] > first["energy"]:
            first, other = other, first
    else:
        first = scan(tables, block, energies, peak, doi_threshold)
        classes = [first["class"]]
        other = {"crystal": 0, "doi": 0, "energy": 0}

    return {"crystal": first["crystal"], "doi": first["doi"], "scatter": int(scatter),
            "window": int(window_low <= total <= window_high), "energy": total,
            "reported_energy": first["energy"], "other_crystal": other["crystal"],
            "other_doi": other["doi"], "other_energy": other["energy"], "classes": classes}


# beat packing

def pack_record(block, timestamp, record):
    first = ((KIND_FIRST << 62) | (block << 60) | (record["crystal"] << 54) | (record["doi"] << 51)
             | (record["scatter"] << 50) | (record["window"] << 49) | timestamp)
    second = ((KIND_SECOND << 62) | (record["other_crystal"] << 56) | (record["other_doi"] << 53)
              | (record["energy"] << 32) | (record["reported_energy"] << 16) | record["other_energy"])
    return [first, second]


def pack_zero_record(block, timestamp):
    return [(KIND_FIRST << 62) | (block << 60) | (1 << 48) | timestamp, KIND_SECOND << 62]


def pack_response(packet, status, data=0):
    return ((KIND_RESPONSE << 62) | (status << 60) | (field(packet, 251, 248) << 56)
            | (field(packet, 247, 240) << 48) | (field(packet, 239, 238) << 46)
            | (field(packet, 237, 236) << 44) | (field(packet, 235, 235) << 43)
            | (field(packet, 231, 224) << 32) | (data & 0xFFFFFFFF))


# packet building

EVENT_FREE_BITS = (((1 << 12) - 1) << 240) | (((1 << 6) - 1) << 232)


def event_packet(block, timestamp, energies, ignored=0):
    packet = (TYPE_EVENT << 252) | (block << 238) | ((timestamp & ((1 << 40) - 1)) << 192)
    for c, e in enumerate(energies):
        assert 0 <= e <= 0xFFF
        packet |= e << (12 * c)
    return packet | (ignored & EVENT_FREE_BITS)


def config_packet(operation, tag=0, block=0, ram=0, half=0, word=0, data=0, packet_type=TYPE_CONFIG):
    return ((packet_type << 252) | (operation << 248) | (tag << 240) | (block << 238) | (ram << 236)
            | (half << 235) | (word << 224) | (data & MASK64))


# processor

class CrystalProcessor:
    def __init__(self):
        self.tables = [[0] * WORDS for _ in range(4)]
        self.flood = [[0] * WORDS for _ in range(BLOCKS)]
        self.reset()

    def reset(self):
        self.registers = [list(REGISTER_RESET) for _ in range(BLOCKS)]

    def push(self, packet):
        packet_type = field(packet, 255, 252)
        if packet_type == TYPE_EVENT:
            return self.event(packet)
        if packet_type == TYPE_CONFIG:
            return [self.configure(packet)]
        return [pack_response(packet, STATUS_UNKNOWN_TYPE)]

    def event(self, packet):
        block = field(packet, 239, 238)
        timestamp = field(packet, 231, 192)
        energies = [field(packet, 12 * c + 11, 12 * c) for c in range(CHANNELS)]
        if sum(energies) == 0:
            return pack_zero_record(block, timestamp)

        record = process_event(energies, block, self.registers[block], self.tables)
        if flood_counts(self.registers[block], record):
            x, y = anger_bins(energies)
            address = flood_address(x, y)
            self.flood[block][address] = flood_increment(self.flood[block][address], x)
        return pack_record(block, timestamp, record)

    def configure(self, packet):
        operation = field(packet, 251, 248)
        block = field(packet, 239, 238)
        ram = field(packet, 237, 236)
        half = field(packet, 235, 235)
        word = field(packet, 231, 224)
        data = field(packet, 63, 0)

        if operation > OP_FLOOD_CLEAR:
            return pack_response(packet, STATUS_UNKNOWN_OPERATION)
        if operation in (OP_REGISTER_WRITE, OP_REGISTER_READ) and word > 1:
            return pack_response(packet, STATUS_BAD_REGISTER)

        read_data = 0
        if operation == OP_REGISTER_WRITE:
            self.registers[block][word] = data & REGISTER_MASKS[word]
        elif operation == OP_REGISTER_READ:
            read_data = self.registers[block][word]
        elif operation == OP_TABLE_WRITE:
            self.tables[ram][word] = data
        elif operation == OP_TABLE_READ:
            read_data = self.tables[ram][word] >> (32 * half)
        elif operation == OP_FLOOD_WRITE:
            self.flood[block][word] = data
        elif operation == OP_FLOOD_READ:
            read_data = self.flood[block][word] >> (32 * half)
        else:
            self.flood[block] = [0] * WORDS
        return pack_response(packet, STATUS_DONE, read_data)
