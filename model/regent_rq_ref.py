"""Regent-RQ reference model: the host words that a list of reads returns."""

import zlib
from dataclasses import dataclass

PACKET_BYTES = 256
LINE_BYTES = 16
HOST_WORD_BYTES = 64
MAX_READ_BYTES = 4096
MEMORY_MULTIPLIER = 0x9E3779B1

# Fault kinds, shared with the testbench
FAULT_NONE = 0
FAULT_DROP = 1
FAULT_HEADER_CRC = 2
FAULT_PAYLOAD_CRC = 3
FAULT_LATE = 4
FAULT_PAUSE = 5
FAULT_HOLD = 6
FAILING_FAULTS = (FAULT_DROP, FAULT_HEADER_CRC, FAULT_PAYLOAD_CRC, FAULT_LATE, FAULT_HOLD)
ALL_ATTEMPTS = 0xFF


def memory_byte(address):
    """Byte that the fabric's memory holds at a byte address."""
    folded = (address ^ (address >> 32)) & 0xFFFFFFFF
    return ((folded * MEMORY_MULTIPLIER) & 0xFFFFFFFF) >> 24


def memory_bytes(address, count):
    return bytes(memory_byte(address + k) for k in range(count))


def flit_crc(flit):
    """CRC-32 of a 16-byte flit, as carried on the link."""
    return zlib.crc32(flit) & 0xFFFFFFFF


def length_is_valid(length):
    return 1 <= length <= MAX_READ_BYTES


def split_read(address, length):
    """Packets of a read, cut at every 256-byte boundary of the address."""
    packets = []
    while length > 0:
        boundary = (address | (PACKET_BYTES - 1)) + 1
        size = min(length, boundary - address)
        packets.append((address, size))
        address += size
        length -= size
    return packets


def host_lines(address, length):
    """Aligned 64-byte lines that a packet touches, in address order."""
    first = address & ~(HOST_WORD_BYTES - 1)
    final = (address + length - 1) & ~(HOST_WORD_BYTES - 1)
    return list(range(first, final + 1, HOST_WORD_BYTES))


def payload_flits(address, length):
    first = address & ~(LINE_BYTES - 1)
    final = (address + length - 1) & ~(LINE_BYTES - 1)
    return (final - first) // LINE_BYTES + 1


@dataclass
class Fault:
    """A fault that the plane models put on the response to one packet."""
    address: int
    kind: int
    attempts: int = ALL_ATTEMPTS
    param: int = 0

    def applies(self, attempt):
        return bool(self.attempts >> min(attempt, 7) & 1)


@dataclass
class HostWord:
    data: int
    mask: int
    tag: int
    last: bool
    error: bool
    end_of_packet: bool


def packet_fails(fault, retry_limit):
    """A packet fails when every attempt that the retry limit allows fails."""
    if fault is None or fault.kind not in FAILING_FAULTS:
        return False
    return all(fault.applies(attempt) for attempt in range(retry_limit + 1))


def read_words(address, length, tag, faults=None, retry_limit=3, failed_packets=()):
    """Host words of one read, in the order in which the host receives them.

    faults maps a packet address to its Fault; failed_packets lists packet
    addresses that fail for a reason outside the fault plan (no plane left).
    """
    faults = faults or {}
    if not length_is_valid(length):
        return [HostWord(0, (1 << 64) - 1, tag, True, True, True)]
    words = []
    packets = split_read(address, length)
    for packet_index, (packet_address, packet_length) in enumerate(packets):
        failed = packet_address in failed_packets or packet_fails(faults.get(packet_address), retry_limit)
        lines = host_lines(packet_address, packet_length)
        for line_index, line in enumerate(lines):
            data = 0
            mask = 0
            if failed:
                mask = (1 << 64) - 1
            else:
                for k in range(HOST_WORD_BYTES):
                    byte_address = line + k
                    if packet_address <= byte_address < packet_address + packet_length:
                        mask |= 1 << k
                        data |= memory_byte(byte_address) << (8 * k)
            final_packet = packet_index == len(packets) - 1
            final_line = line_index == len(lines) - 1
            words.append(HostWord(data, mask, tag, final_packet and final_line, failed, final_line))
    return words


def self_test():
    """Check the model against the specification's examples."""
    assert flit_crc(bytes(16)) == 0xECBB4B55
    assert flit_crc(bytes(range(16))) == 0xCECEE288
    assert split_read(0x1F0, 32) == [(0x1F0, 16), (0x200, 16)]
    words = read_words(0x1F0, 32, 7)
    assert [word.mask for word in words] == [0xFFFF << 48, 0xFFFF]
    assert [word.last for word in words] == [False, True]
    assert len(read_words(0x108, 16, 1)) == 1
    assert len(read_words(0, 0, 1)) == 1 and read_words(0, 0, 1)[0].error
    assert len(split_read(0x10, 4096)) == 17


if __name__ == "__main__":
    self_test()
    print("reference model self-test passed")
