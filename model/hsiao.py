# ============================================================================
# hsiao.py : Hsiao (72,64) SEC-DED code of one beat half
# ============================================================================
"""Hsiao (72,64) code used on each 64-bit half of a stack beat."""

CLEAN = "clean"
CHECK_CORRECTED = "check_corrected"
DATA_CORRECTED = "data_corrected"
DOUBLE = "double"


def _weight(value):
    return bin(value).count("1")


def _columns():
    weight3 = [value for value in range(256) if _weight(value) == 3]
    weight5 = [value for value in range(256) if _weight(value) == 5]
    return weight3 + weight5[:8]


COLUMNS = _columns()
COLUMN_TO_BIT = {column: bit for bit, column in enumerate(COLUMNS)}


def encode(data):
    """Return the 8 check bits of a 64-bit word."""
    check = 0
    for bit in range(64):
        if (data >> bit) & 1:
            check ^= COLUMNS[bit]
    return check


def decode(data, check):
    """Return (corrected data, status) for a received word and its check bits."""
    syndrome = encode(data) ^ check
    if syndrome == 0:
        return data, CLEAN
    if _weight(syndrome) == 1:
        return data, CHECK_CORRECTED
    if syndrome in COLUMN_TO_BIT:
        return data ^ (1 << COLUMN_TO_BIT[syndrome]), DATA_CORRECTED
    return data, DOUBLE


def encode_beat(data128):
    """Return the 16 check bits of a 128-bit beat (low half in check[7:0])."""
    low = encode(data128 & (2**64 - 1))
    high = encode(data128 >> 64)
    return (high << 8) | low


def decode_beat(data128, check16):
    """Return (corrected data, list of the two half statuses)."""
    low, low_status = decode(data128 & (2**64 - 1), check16 & 0xFF)
    high, high_status = decode(data128 >> 64, check16 >> 8)
    return (high << 64) | low, [low_status, high_status]
