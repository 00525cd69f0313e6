import pytest

from crystal_model import (
    CrystalProcessor, anger_bins, config_packet, event_packet, fine_doi, flood_address, flood_increment,
    likelihood_search, mantissas, peak_channel, process_event, second_peak, shift_of, split,
)

SHOULDER = [900, 600, 350, 100] + [50] * 12
SPLIT = [960, 480, 0, 0, 480, 480, 0, 0, 0, 0, 420, 420, 0, 0, 420, 840]

# offset 40 and slope 64 in every entry, all log fractions zero
FLAT_LOW = 0x2800_0000_0000_0000
FLAT_HIGH = 0x4000_0000_0000_0000


def flat_tables():
    return [[FLAT_LOW] * 256, [FLAT_HIGH] * 256, [FLAT_LOW] * 256, [FLAT_HIGH] * 256]


def registers(scatter, doi, low=0, high=0xFFFF):
    return [(doi << 16) | scatter, (high << 16) | low]


def loaded_processor():
    processor = CrystalProcessor()
    processor.tables = flat_tables()
    return processor


# mantissas

def test_mantissa_shift_whole_event():
    assert shift_of(4500) == 5
    assert mantissas([1800] + [0] * 15, 4500)[0] == 56


def test_mantissa_shift_sub_event():
    assert shift_of(2400) == 4
    assert mantissas([960] + [0] * 15, 2400)[0] == 60


def test_mantissa_shift_edges():
    assert shift_of(1) == 0
    assert shift_of(255) == 0
    assert shift_of(256) == 1
    assert shift_of(65520) == 8
    assert mantissas([4095] * 16, 65520) == [15] * 16


# peaks

def test_shoulder_is_not_a_second_peak():
    assert peak_channel(SHOULDER) == 0
    assert second_peak(SHOULDER, 0) is None
    assert process_event(SHOULDER, 0, registers(250, 0x80), flat_tables())["scatter"] == 0


def test_real_second_hit_is_a_second_peak():
    energies = SHOULDER[:15] + [300]
    assert second_peak(energies, 0) == 15
    assert process_event(energies, 0, registers(250, 0x80), flat_tables())["scatter"] == 1


def test_second_peak_must_be_above_threshold():
    energies = SHOULDER[:15] + [300]
    assert process_event(energies, 0, registers(300, 0x80), flat_tables())["scatter"] == 0
    assert process_event(energies, 0, registers(299, 0x80), flat_tables())["scatter"] == 1


def test_peak_tie_goes_to_lower_index():
    energies = [0] * 16
    energies[6] = 800
    energies[9] = 800
    assert peak_channel(energies) == 6


def test_second_peak_tie_goes_to_lower_index():
    energies = [0] * 16
    energies[0] = 1000
    energies[8] = 500
    energies[2] = 500
    assert second_peak(energies, 0) == 2


def test_equal_neighbours_leave_one_local_peak():
    energies = [0] * 16
    energies[0] = 1000
    energies[10] = 700
    energies[11] = 700
    assert second_peak(energies, 0) == 10


def test_all_channels_equal_is_single():
    assert peak_channel([700] * 16) == 0
    assert second_peak([700] * 16, 0) is None


# scatter split

def test_equidistant_channels_go_to_first_peak():
    energies = [1200, 300, 200, 0, 300, 250, 0, 0, 200, 0, 900, 300, 0, 0, 300, 100]
    first, second = split(energies, 0, 10)
    assert first == [1200, 300, 200, 0, 300, 250, 0, 0, 200, 0, 0, 0, 0, 0, 0, 0]
    assert second == [0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 900, 300, 0, 0, 300, 100]


def test_sub_events_have_own_normalization():
    record = process_event(SPLIT, 0, registers(250, 45), flat_tables())
    # sub-event 1: 2400, peak mantissa 60, bin (20 * 64) >> 8 = 5
    # sub-event 2: 2100, peak mantissa 840 >> 4 = 52, bin (12 * 64) >> 8 = 3
    assert record["classes"] == [1, 1]
    assert record["scatter"] == 1
    assert record["doi"] == 5
    assert record["other_doi"] == 3
    assert record["energy"] == 4500
    assert record["reported_energy"] == 2400
    assert record["other_energy"] == 2100


def test_whole_event_normalization_would_give_class_0():
    record = process_event(SPLIT, 0, registers(0xFFF, 45), flat_tables())
    # unsplit, peak mantissa 960 >> 5 = 30 is below 45 and below the offset
    assert record["classes"] == [0]
    assert record["doi"] == 0


def test_larger_second_sub_event_is_reported_first():
    energies = [900, 300, 0, 0, 300, 0, 0, 0, 0, 0, 0, 600, 0, 0, 600, 800]
    record = process_event(energies, 0, registers(250, 45), flat_tables())
    assert record["reported_energy"] == 2000
    assert record["other_energy"] == 1500


# likelihood search and fine doi

def test_lowest_score_wins():
    tables = [[0x7F] * 256 for _ in range(4)]
    # crystal 13 (pair 6, lane 1) has log fraction 0 of value 5
    tables[2][6] = 0x05
    crystal, offset, slope = likelihood_search(tables, 0, 0, [10] + [0] * 15)
    assert (crystal, offset, slope) == (13, 0, 0)


def test_score_tie_goes_to_lower_index():
    tables = [[0x7F] * 256 for _ in range(4)]
    tables[0][6] = 0x05
    tables[2][6] = 0x05
    tables[2][3] = 0x05
    assert likelihood_search(tables, 0, 0, [10] + [0] * 15)[0] == 7


def test_fine_doi():
    assert fine_doi(60, 40, 64) == 5
    assert fine_doi(40, 40, 64) == 0
    assert fine_doi(30, 40, 255) == 0
    assert fine_doi(200, 0, 255) == 7
    assert fine_doi(41, 40, 255) == 0
    assert fine_doi(42, 40, 255) == 1


# anger position and flood map

def test_anger_corners():
    assert anger_bins([3000] + [0] * 15) == (0, 0)
    assert anger_bins([0] * 15 + [3000]) == (31, 31)
    assert anger_bins([700] * 16) == (16, 16)
    assert anger_bins([0] * 3 + [1000] + [0] * 12) == (31, 0)


def test_flood_saturation():
    assert flood_increment(0x0000_0000_FFFE_0000, 1) == 0x0000_0000_FFFF_0000
    assert flood_increment(0x0000_0000_FFFF_0000, 1) == 0x0000_0000_FFFF_0000
    assert flood_increment(0xFFFF_0000_0000_0000, 3) == 0xFFFF_0000_0000_0000
    assert flood_increment(0x0001_0002_0003_0004, 2) == 0x0001_0003_0003_0004


def test_event_saturates_flood_counter():
    processor = loaded_processor()
    # all energy in channel 15 hits bin (31, 31), word 255, counter 3
    processor.push(config_packet(4, block=1, word=255, data=0xFFFE_0000_0000_0007))
    packet = event_packet(1, 5, [0] * 15 + [3000])
    for _ in range(3):
        processor.push(packet)
    assert processor.push(config_packet(5, block=1, word=255, half=1))[0] & 0xFFFFFFFF == 0xFFFF0000
    assert processor.push(config_packet(5, block=1, word=255, half=0))[0] & 0xFFFFFFFF == 0x00000007


# records

def test_zero_sum_record():
    processor = loaded_processor()
    processor.push(config_packet(6, block=2))
    beats = processor.push(event_packet(2, 0x12_3456_789A, [0] * 16))
    assert beats == [0x6001_0012_3456_789A, 0x8000_0000_0000_0000]
    assert processor.flood[2] == [0] * 256


def test_single_record():
    processor = loaded_processor()
    processor.push(config_packet(0, block=3, word=0, data=(45 << 16) | 250))
    processor.push(config_packet(0, block=3, word=1, data=(4500 << 16) | 4500))
    beats = processor.push(event_packet(3, 0xFF_FFFF_FFFF, SHOULDER))
    # sum 2550, shift 4, peak mantissa 56, class 1, crystal 0, bin (16 * 64) >> 8 = 4, outside the window
    assert beats == [0x7020_00FF_FFFF_FFFF, 0x8000_09F6_09F6_0000]


def test_two_crystal_record():
    processor = loaded_processor()
    processor.push(config_packet(0, block=0, word=0, data=(45 << 16) | 250))
    beats = processor.push(event_packet(0, 0x10, SPLIT))
    assert beats == [0x402E_0000_0000_0010, 0x8060_1194_0960_0834]


# configuration

def test_register_reset_values_and_masks():
    processor = CrystalProcessor()
    assert processor.push(config_packet(1, tag=0xA5, block=3, ram=2, half=1, word=1)) == [0xC1A5_E801_FFFF_0000]
    assert processor.push(config_packet(1, block=0, word=0))[0] & 0xFFFFFFFF == 0x0080_0FFF
    assert processor.push(config_packet(0, tag=1, block=1, word=0, data=0xFFFF_FFFF_FFFF_FFFF)) == [0xC001_4000_0000_0000]
    assert processor.push(config_packet(1, block=1, word=0))[0] & 0xFFFFFFFF == 0x80FF_0FFF


def test_reset_restores_registers_and_keeps_memories():
    processor = CrystalProcessor()
    processor.push(config_packet(0, block=2, word=1, data=0x1234_5678))
    processor.push(config_packet(2, ram=1, word=9, data=0x1111_2222_3333_4444))
    processor.reset()
    assert processor.push(config_packet(1, block=2, word=1))[0] & 0xFFFFFFFF == 0xFFFF_0000
    assert processor.push(config_packet(3, ram=1, word=9, half=1))[0] & 0xFFFFFFFF == 0x1111_2222


def test_table_write_and_read_halves():
    processor = CrystalProcessor()
    assert processor.push(config_packet(2, tag=7, ram=3, word=0x81, data=0x0123_4567_89AB_CDEF)) == [0xC207_3081_0000_0000]
    assert processor.push(config_packet(3, ram=3, word=0x81, half=0)) == [0xC300_3081_89AB_CDEF]
    assert processor.push(config_packet(3, ram=3, word=0x81, half=1)) == [0xC300_3881_0123_4567]


def test_flood_write_read_and_clear():
    processor = CrystalProcessor()
    processor.push(config_packet(4, block=2, word=5, data=0x0004_0003_0002_0001))
    assert processor.push(config_packet(5, block=2, word=5, half=1)) == [0xC500_8805_0004_0003]
    assert processor.push(config_packet(6, tag=0x3C, block=2)) == [0xC63C_8000_0000_0000]
    assert processor.push(config_packet(5, block=2, word=5, half=1)) == [0xC500_8805_0000_0000]


@pytest.mark.parametrize("packet, beat", [
    (config_packet(1, tag=0x11, block=1, word=1), 0xC111_4001_FFFF_0000),
    (config_packet(5, tag=0x22, block=0, word=2, packet_type=3), 0xD522_0002_0000_0000),
    (config_packet(0, tag=0x33, word=0, packet_type=0), 0xD033_0000_0000_0000),
    (config_packet(9, tag=0x44, block=2, word=7), 0xE944_8007_0000_0000),
    (config_packet(15, tag=0x55, block=3, ram=1, half=1), 0xEF55_D800_0000_0000),
    (config_packet(0, tag=0x66, block=1, word=2, data=5), 0xF066_4002_0000_0000),
    (config_packet(1, tag=0x77, block=1, word=0xFF), 0xF177_40FF_0000_0000),
])
def test_status_codes(packet, beat):
    processor = CrystalProcessor()
    assert processor.push(packet) == [beat]
    assert processor.registers[1] == [0x0080_0FFF, 0xFFFF_0000]


def test_window_uses_event_energy():
    tables = flat_tables()
    total = sum(SPLIT)
    assert process_event(SPLIT, 0, registers(250, 45, total, total), tables)["window"] == 1
    assert process_event(SPLIT, 0, registers(250, 45, total + 1, 0xFFFF), tables)["window"] == 0
    assert process_event(SPLIT, 0, registers(250, 45, 0, total - 1), tables)["window"] == 0


# flood energy gate

def counter(processor, block, energies):
    x, y = anger_bins(energies)
    return (processor.flood[block][flood_address(x, y)] >> (16 * (x % 4))) & 0xFFFF


def gated_processor(block, flood_window, low, high):
    processor = loaded_processor()
    processor.push(config_packet(0, block=block, word=0, data=(flood_window << 31) | (45 << 16) | 250))
    processor.push(config_packet(0, block=block, word=1, data=(high << 16) | low))
    return processor


def register_zero(processor, block):
    return processor.push(config_packet(1, block=block, word=0))[0] & 0xFFFFFFFF


def test_flood_window_write_and_read_back():
    processor = CrystalProcessor()
    assert register_zero(processor, 2) == 0x0080_0FFF
    processor.push(config_packet(0, block=2, word=0, data=0x8070_012C))
    assert register_zero(processor, 2) == 0x8070_012C
    assert register_zero(processor, 1) == 0x0080_0FFF
    processor.push(config_packet(0, block=2, word=0, data=0x7FFF_FFFF))
    assert register_zero(processor, 2) == 0x00FF_0FFF
    processor.push(config_packet(0, block=2, word=0, data=0xFFFF_FFFF_8000_0000))
    assert register_zero(processor, 2) == 0x8000_0000


def test_reset_clears_flood_window():
    total = sum(SHOULDER)
    processor = gated_processor(1, 1, total + 1, 0xFFFF)
    processor.push(event_packet(1, 0, SHOULDER))
    assert counter(processor, 1, SHOULDER) == 0
    processor.reset()
    assert register_zero(processor, 1) == 0x0080_0FFF
    processor.push(config_packet(0, block=1, word=1, data=(0xFFFF << 16) | (total + 1)))
    processor.push(event_packet(1, 0, SHOULDER))
    assert counter(processor, 1, SHOULDER) == 1


@pytest.mark.parametrize("low, high, counted", [
    (2551, 0xFFFF, 0),
    (2550, 0xFFFF, 1),
    (0, 2550, 1),
    (0, 2549, 0),
    (2550, 2550, 1),
    (2551, 2549, 0),
    (2551, 2550, 0),
    (2550, 2549, 0),
    (4400, 2000, 0),
])
def test_flood_window_edges(low, high, counted):
    assert sum(SHOULDER) == 2550
    for flood_window, expected in ((1, counted), (0, 1)):
        processor = gated_processor(3, flood_window, low, high)
        beats = processor.push(event_packet(3, 0, SHOULDER))
        assert (beats[0] >> 49) & 1 == (low <= 2550 <= high)
        assert counter(processor, 3, SHOULDER) == expected


def test_record_does_not_depend_on_flood_window():
    beats = [gated_processor(0, bit, 3000, 4000).push(event_packet(0, 9, SPLIT)) for bit in (0, 1)]
    assert beats[0] == beats[1]


@pytest.mark.parametrize("low, high, counted", [
    (4500, 4500, 1),
    (4501, 0xFFFF, 0),
    (0, 4499, 0),
    (2400, 2400, 0),
    (2100, 2400, 0),
    (2100, 4499, 0),
])
def test_two_crystal_event_gated_by_event_energy(low, high, counted):
    processor = gated_processor(0, 1, low, high)
    beats = processor.push(event_packet(0, 0, SPLIT))
    assert (beats[0] >> 50) & 1 == 1
    assert (beats[1] >> 16) & 0xFFFF == 2400
    assert counter(processor, 0, SPLIT) == counted


def test_zero_sum_never_counts():
    for flood_window in (0, 1):
        processor = gated_processor(2, flood_window, 0, 0xFFFF)
        processor.push(event_packet(2, 0, [0] * 16))
        assert processor.flood[2] == [0] * 256


def test_flood_window_is_per_block():
    total = sum(SHOULDER)
    processor = gated_processor(0, 1, total + 1, 0xFFFF)
    processor.push(config_packet(0, block=1, word=1, data=(0xFFFF << 16) | (total + 1)))
    for block in (0, 1):
        processor.push(event_packet(block, 0, SHOULDER))
    assert counter(processor, 0, SHOULDER) == 0
    assert counter(processor, 1, SHOULDER) == 1


def test_register_writes_between_events():
    total = sum(SHOULDER)
    processor = gated_processor(2, 0, total + 1, 0xFFFF)
    expected = 0
    for data, counts in ((0x8070_00FA, 0), (0x0070_00FA, 1), (0x8070_00FA, 0), (0xFFFF_FFFF, 0)):
        processor.push(config_packet(0, block=2, word=0, data=data))
        processor.push(event_packet(2, 0, SHOULDER))
        expected += counts
        assert counter(processor, 2, SHOULDER) == expected
    processor.push(config_packet(0, block=2, word=1, data=(total << 16) | total))
    processor.push(event_packet(2, 0, SHOULDER))
    assert counter(processor, 2, SHOULDER) == expected + 1
