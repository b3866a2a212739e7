# ============================================================================
# cell_format.py : descriptor, CRC, beats and window mapping
# ============================================================================
"""Cell formats of the reorder buffer and the window address mapping."""

import zlib
from dataclasses import dataclass

import hsiao

# Sizes
CONTEXTS = 32
WINDOW_DEPTH = 16
CSEQ_MODULO = 64
SSEQ_MODULO = 256
EPOCH_MODULO = 4
STACKS = 4
BEATS_PER_CELL = 4
DATA_BITS = 512
MASK_128 = 2**128 - 1
MASK_512 = 2**512 - 1


@dataclass(frozen=True)
class Descriptor:
    context: int
    cseq: int
    epoch: int
    sseq: int
    byte_count: int = 63
    first: int = 0
    last: int = 0
    traffic_class: int = 0

    def pack(self):
        return (self.context
                | self.cseq << 5
                | self.epoch << 11
                | self.sseq << 13
                | (self.byte_count - 1) << 21
                | self.first << 27
                | self.last << 28
                | self.traffic_class << 29)

    @staticmethod
    def unpack(word):
        return Descriptor(context=word & 0x1F,
                          cseq=(word >> 5) & 0x3F,
                          epoch=(word >> 11) & 0x3,
                          sseq=(word >> 13) & 0xFF,
                          byte_count=((word >> 21) & 0x3F) + 1,
                          first=(word >> 27) & 1,
                          last=(word >> 28) & 1,
                          traffic_class=(word >> 29) & 0x7)


@dataclass(frozen=True)
class Beat:
    data: int
    check: int
    header: int

    def word(self):
        """160-bit beat vector {header, check, data}."""
        return self.header << 144 | self.check << 128 | self.data

    @staticmethod
    def from_word(word):
        return Beat(data=word & MASK_128,
                    check=(word >> 128) & 0xFFFF,
                    header=(word >> 144) & 0xFFFF)


# CRC-32
def cell_crc(descriptor_word, data):
    message = descriptor_word.to_bytes(4, "little") + data.to_bytes(64, "little")
    return zlib.crc32(message) & 0xFFFFFFFF


def cell_to_beats(descriptor_word, data, crc=None):
    """Split a cell into the four beats that a stack sends."""
    if crc is None:
        crc = cell_crc(descriptor_word, data)
    headers = [descriptor_word & 0xFFFF, descriptor_word >> 16, crc & 0xFFFF, crc >> 16]
    beats = []
    for index in range(BEATS_PER_CELL):
        chunk = (data >> (128 * index)) & MASK_128
        beats.append(Beat(chunk, hsiao.encode_beat(chunk), headers[index]))
    return beats


def egress_word(descriptor_word, data):
    return cell_crc(descriptor_word, data) << 544 | descriptor_word << 512 | data


# Window mapping
def window_offset(cseq, head):
    return (cseq - head) % CSEQ_MODULO


def bank_of(context, cseq, banks=8):
    if banks == 8:
        return (cseq & 7) ^ (context & 7)
    return (cseq & 3) ^ (context & 3)


def row_of(context, cseq, banks=8):
    if banks == 8:
        return context << 1 | (cseq >> 3) & 1
    return context << 2 | (cseq >> 2) & 3


def header_macro_of(context, cseq):
    return (cseq & 1) ^ (context & 1)


def header_row_of(context, cseq):
    return context << 3 | (cseq >> 1) & 7
