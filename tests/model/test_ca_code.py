# C/A code generator tests

import pytest

from model import ca_code

# First ten chips in octal, from the GPS interface specification's code phase table
FIRST_CHIPS = {1: 0o1440, 2: 0o1620, 5: 0o1133, 19: 0o1633, 32: 0o1712}


def check_first_chips(first_chips, prn, expected):
    got = first_chips(prn)
    assert got == expected, f"PRN {prn}: first chips {got:o}, expected {expected:o}"


def check_balance(code):
    assert len(code) == 1023
    assert int(code.sum()) == 512, "a C/A code has 512 ones"


@pytest.mark.parametrize("prn", sorted(FIRST_CHIPS))
def test_first_chips(prn, rejects):
    print(f"  PRN {prn}: {ca_code.first_chips_octal(prn):o}")
    check_first_chips(ca_code.first_chips_octal, prn, FIRST_CHIPS[prn])

    # Swap the tap pair for a wrong code
    def swapped(number):
        saved = ca_code.G2_TAPS[number]
        ca_code.G2_TAPS[number] = (saved[0], saved[1] % 10 + 1)
        ca_code._code_tuple.cache_clear()
        try:
            return ca_code.first_chips_octal(number)
        finally:
            ca_code.G2_TAPS[number] = saved
            ca_code._code_tuple.cache_clear()
    rejects(check_first_chips, swapped, prn, FIRST_CHIPS[prn])


def test_every_prn_balanced(rejects):
    for prn in range(1, 33):
        check_balance(ca_code.ca_code(prn))
    print("  32 codes with 512 ones each")
    broken = ca_code.ca_code(7).copy()
    broken[0] ^= 1
    rejects(check_balance, broken)


def check_signs(code, values):
    assert all((values == -1) == (code == 1)), "chip 1 is the tap value -1"


def test_chip_values_sign(rejects):
    check_signs(ca_code.ca_code(1), ca_code.chip_values(1))
    rejects(check_signs, ca_code.ca_code(1), -ca_code.chip_values(1))


def check_refused(prn):
    try:
        ca_code.ca_code(prn)
    except ValueError:
        return
    raise AssertionError(f"PRN {prn} accepted")


@pytest.mark.parametrize("prn", [0, 33])
def test_prn_range(prn, rejects):
    check_refused(prn)
    rejects(check_refused, 1)
