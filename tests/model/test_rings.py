# Ring mapping and ready event tests

import pytest

from model import rings


def all_locations(mapping):
    return [mapping(antenna, slot, position, word)
            for antenna in range(4) for slot in range(12) for position in range(80) for word in range(8)]


def check_mapping(locations):
    assert len(set(locations)) == len(locations), "two ring words share a RAM word"
    assert all(0 <= ram < 72 and 0 <= address < 512 for ram, address in locations)
    used = {}
    for ram, _ in locations:
        used[ram] = used.get(ram, 0) + 1
    assert len(used) == 72, "every ring RAM holds ring words"
    assert sum(used.values()) == 48 * 80 * 8 and sorted(set(used.values())) == [256, 512], \
        "a pair of channels fills 512, 512 and 256 words of its three RAMs"


def test_ring_mapping_is_one_to_one(rejects):
    locations = all_locations(rings.ring_ram)
    check_mapping(locations)
    print(f"  {len(locations)} ring words in 72 RAMs")

    # Drop the slot parity from the address so that slot pairs collide
    rejects(check_mapping, all_locations(
        lambda antenna, slot, position, word: rings.ring_ram(antenna, slot - slot % 2, position, word)))


def check_contract(antenna, slot, position, word, expected):
    assert rings.antenna_ram(slot, position, word) == expected
    ram, address = rings.ring_ram(antenna, slot, position, word)
    assert (ram - antenna * 18, address) == expected


@pytest.mark.parametrize("antenna, slot, position, word, expected", [
    (0, 0, 0, 0, (0, 0)), (0, 0, 63, 7, (0, 511)), (0, 0, 64, 0, (1, 0)), (1, 1, 0, 0, (1, 128)),
    (2, 1, 79, 7, (2, 255)), (3, 11, 79, 7, (17, 255)), (3, 10, 79, 7, (16, 127)),
])
def test_ring_addresses(antenna, slot, position, word, expected, rejects):
    check_contract(antenna, slot, position, word, expected)
    rejects(check_contract, antenna, slot, position, (word + 1) % 8, expected)


def check_event(value, fields):
    assert rings.unpack_event(value) == fields


def test_event_packing(rejects):
    fields = {"slot": 11, "position": 79, "epoch_count": 5242879, "wrapped": 1, "segment": 0xFFFF,
              "frequency": 0xFEDCBA98, "timestamp": (1 << 48) - 2}
    value = rings.pack_event(**fields)
    assert value >> 131 == 0
    assert (value >> 83) & ((1 << 48) - 1) == fields["timestamp"]
    assert (value >> 51) & 0xFFFFFFFF == fields["frequency"]
    assert (value >> 35) & 0xFFFF == 0xFFFF and (value >> 34) & 1 == 1
    assert (value >> 11) & 0x7FFFFF == 5242879 and (value >> 4) & 0x7F == 79 and value & 0xF == 11
    check_event(value, fields)
    rejects(check_event, value ^ (1 << 34), fields)


def test_ring_window_order(rejects):
    ring = rings.Ring()
    for count in range(100):
        ring.write(count, [count] * 8)
    window = ring.window(rings.ring_position(99))

    def check_window(values):
        assert list(values[:, 7]) == list(range(40, 100))
    check_window(window)
    rejects(check_window, ring.window(rings.ring_position(98)))
