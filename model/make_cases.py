#!/usr/bin/env python3
"""Write the testbench cases: commands, reads, expected host words and faults."""

import argparse
import os
import random
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from regent_rq_ref import (  # noqa: E402
    ALL_ATTEMPTS, FAULT_DROP, FAULT_HEADER_CRC, FAULT_HOLD, FAULT_LATE, FAULT_PAUSE, FAULT_PAYLOAD_CRC,
    Fault, memory_bytes, read_words, self_test, split_read,
)

MADE_BY = "python3 model/make_cases.py"

# Command codes, shared with the testbench package
END = 0x00
PHASE = 0x01
ISSUE = 0x02
WAIT_ACCEPT = 0x03
WAIT_DONE = 0x04
WAIT_IDLE = 0x05
WAIT_CYCLES = 0x06
WAIT_INFLIGHT = 0x07
RING_WRITE = 0x08
RING_READ = 0x09
RING_RAW = 0x0A
RING_FLUSH = 0x0B
HOST_READY = 0x0C
HOST_GAP = 0x0D
PLANE_RTT = 0x0E
PLANE_STOP = 0x0F
PLANE_HOLD = 0x10
PLANE_RANDOM = 0x11
PLANE_JITTER = 0x12
PLANE_BURST = 0x13
PLANE_FORBID = 0x14
PLANE_MARK = 0x15
PLANE_CHECK = 0x16
CORE_RESET = 0x17
RING_RESET = 0x18
MEASURE = 0x19
LATENCY_BEGIN = 0x1A
LATENCY_END = 0x1B
CHECK_ATTEMPT = 0x1C
WAIT_WINDOW = 0x1D
WAIT_RELEASE = 0x1E
WAIT_STAT = 0x1F
CHECK_DELAY = 0x20
SENT_ONCE = 0x21
PLANE_DRIP = 0x22
CHECK_TURNS = 0x23
PLANE_PHANTOM = 0x24
POWER_UP = 0x25
WAIT_READY = 0x26
HEADER_SPAN = 0x27
SPRAY_WATCH = 0x28
NEW_PLANE_EACH_TIME = 0xF0

ALL_PLANES = 4

# Ring nodes and registers
TOP = 0
RETRY_LIMIT = 0
PLANE_ENABLE = 1
WEIGHT = 0
TIMEOUT = 1
RTT = 2
CRC_ERRORS = 3
GAP_EVENTS = 4
TIMEOUT_EVENTS = 5
STALE_DROPS = 6
EPOCH = 7
REGISTER_BITS = {(True, RETRY_LIMIT): 4, (True, PLANE_ENABLE): 4, (False, WEIGHT): 8, (False, TIMEOUT): 16}

# Ring read comparisons
PRINT = 0
EQUAL = 1
BASELINE = 2
DELTA = 3
DELTA_AT_LEAST = 4
DELTA_PLUS_STAT = 5
ACCUMULATE = 6
ACCUMULATE_CHECK = 7
EQUAL_PLUS_STAT = 8
RANGE = 9
RTT_MODEL = 10

# Plane statistics
STAT_REQUESTS = 0
STAT_HELD = 1
STAT_OLD = 2
STAT_HEADER_CRC = 3
STAT_PAYLOAD_CRC = 4
STAT_DROPPED = 5
STAT_LATE = 6
STAT_RESPONSES = 7
NO_STAT = 0xFF

# Host ready modes
READY_HIGH = 0
READY_RANDOM = 1
READY_STALLS = 2
READY_LOW = 3

SLOTS = 128

# The interface sets no depth for the output FIFO, so the bench lets four
# drained packets (16 host words) wait there beyond a full window.
DRAINED_PACKETS = 4

# Header span comparisons
SPAN_KEEP = 1
SPAN_COMPARE = 2

# Deficits count in the sprayer's unit and are cleared when a write changes
# it. The warm-up still allows for deficits kept across a write, which leave
# a plane up to 16 full packets, two a turn, so the four planes settle within
# 4 x 2 x 16 packets and a round.
TURN_WARM_UP = 4 * 2 * 16 + 4
TURN_CHECKED = 160

PERIOD_PS = 889
PLAN_ROUND_TRIP_PS = 454_000
RESET_TIMEOUT = 2250
FULL_PACKET_FLITS = 17
SEQUENCE_SPAN = 1 << 16


def node(plane):
    return plane + 1


def dropped_as_stale(steps, timeout):
    """Old responses that reach the check stage after the quiet period, paced as drip() sends them.

    A flit that arrives TIMEOUT + 1 cycles after the one before, after exactly TIMEOUT empty cycles,
    is still dropped in the quiet period, and restarts it. A longer gap ends it, and the partition then drops flits until the
    next header, so a packet whose header came in the quiet period is never counted as stale.
    """
    if steps and steps[0][0] > timeout // 2:
        raise ValueError("the first old response must come early in the quiet period, whose start is known only roughly")
    quiet = True
    stale = 0
    for gap, pause in steps:
        if quiet and gap > timeout + 1:
            quiet = False
        if not quiet:
            stale += 1
        elif pause > timeout + 1:
            quiet = False
    return stale


def cycles_ps(cycles):
    return cycles * PERIOD_PS


def ring_word(op, hop, register, data):
    return (op << 30) | (hop << 27) | (register << 24) | (data & 0xFFFFFF)


class Case:
    """One run of the testbench: its command list and the model's expectations."""

    def __init__(self, name, base):
        self.name = name
        self.rng = random.Random(name)
        self.commands = []
        self.reads = []
        self.words = []
        self.faults = {}
        self.issue_number = 0
        self.retry_limit = 3
        self.enable = 0xF
        self.weights = [17] * 4
        self.tag = 0
        self.packets = 0
        self.read_total = 0
        self.cursor = base
        self.timeout = [RESET_TIMEOUT] * 4

    # Commands
    def command(self, op, target=0, register=0, value=0, extra=0, text=""):
        self.commands.append((op, target, register, value & 0xFFFFFFFF, extra & (2**64 - 1), text))

    def phase(self, text):
        self.command(PHASE, text=text)

    def issue(self):
        self.command(ISSUE, value=self.issue_number)
        self.issue_number += 1

    def wait_idle(self, limit=0):
        self.command(WAIT_IDLE, value=limit)

    def wait_done(self, read, limit=0):
        self.command(WAIT_DONE, value=read, extra=limit)

    def wait_accept(self, read):
        self.command(WAIT_ACCEPT, value=read)

    def wait_cycles(self, cycles):
        self.command(WAIT_CYCLES, value=cycles)

    def ring_write(self, target, register, value):
        bits = REGISTER_BITS.get((target == TOP, register), 0)
        readback = value & ((1 << bits) - 1)
        if target == TOP and register == RETRY_LIMIT:
            self.retry_limit = readback
        if target != TOP and register == TIMEOUT:
            self.timeout[target - 1] = readback
        self.command(RING_WRITE, target, register, value, readback)

    def ring_read(self, target, register, mode=PRINT, expected=0, stat=NO_STAT, upper=0):
        self.command(RING_READ, target, register, expected, mode | (stat << 8) | (upper << 16))

    def ring_raw(self, word, expected=None):
        self.command(RING_RAW, 0 if expected is None else 1, 0, word, 0 if expected is None else expected)

    def rtt(self, picoseconds, plane=ALL_PLANES):
        self.command(PLANE_RTT, plane, 0, picoseconds)

    def forbid(self, plane, on=True):
        self.command(PLANE_FORBID, plane, 0, int(on))

    def allowed(self):
        return {plane for plane in range(4) if self.enable >> plane & 1 and self.weights[plane]}

    def set_routing(self, enable, weights):
        """Write the enable mask or weights; planes that lose traffic are watched after the write."""
        before = self.allowed()
        self.enable = enable
        after = self.allowed()
        for plane in sorted(after - before):
            self.forbid(plane, False)
        return before, after

    def set_enable(self, mask):
        before, after = self.set_routing(mask, self.weights)
        self.ring_write(TOP, PLANE_ENABLE, mask)
        for plane in sorted(before - after):
            self.forbid(plane)

    def set_weight(self, plane, weight):
        before = self.allowed()
        self.weights[plane] = weight
        after = self.allowed()
        for other in sorted(after - before):
            self.forbid(other, False)
        self.ring_write(node(plane), WEIGHT, weight)
        for other in sorted(before - after):
            self.forbid(other)

    def set_weights(self, weights):
        """Write the weights of several planes back to back on the ring, in plane order, so that
        the core takes them a few cycles apart."""
        before = self.allowed()
        written = [plane for plane in range(4) if weights[plane] != self.weights[plane]]
        self.weights = list(weights)
        after = self.allowed()
        for plane in sorted(after - before):
            self.forbid(plane, False)
        for plane in written:
            self.ring_raw(ring_word(1, node(plane), WEIGHT, weights[plane]), ring_word(2, 0, WEIGHT, weights[plane]))
        self.command(RING_FLUSH)
        for plane in sorted(before - after):
            self.forbid(plane)

    def spray_watch(self, wait_limit=0):
        """Check the sprayer's runs and waits at the current weights from here on; 0 turns the watch off."""
        if wait_limit:
            self.command(SPRAY_WATCH, 1, 0, spray_run_limit(self.weights, self.enable), wait_limit)
        else:
            self.command(SPRAY_WATCH)

    def reset_settings(self):
        for plane in sorted(set(range(4)) - self.allowed()):
            self.forbid(plane, False)
        self.enable = 0xF
        self.weights = [17] * 4
        self.retry_limit = 3
        self.timeout = [RESET_TIMEOUT] * 4

    def ring_reset(self, ring_cycles=6):
        self.reset_settings()
        self.command(RING_RESET, 0, 0, ring_cycles)

    def power_up(self, ring_cycles=10):
        """Both resets together, with the fabric port reset beside them. The
        plane statistics start again, so that a case may follow any other."""
        self.reset_settings()
        self.command(POWER_UP, 0, 0, ring_cycles)
        self.command(PLANE_MARK)

    def wait_ready(self, cycles):
        """Wait for host_req_ready, which must rise within cycles of the last reset's end."""
        self.command(WAIT_READY, value=cycles)

    def header_span(self, headers, mode, most=0, over_reference=0):
        """Cycles from the first request header after the mark to header number headers."""
        self.command(HEADER_SPAN, 0, mode, headers, most | over_reference << 32)

    def wait_window(self, refused, drained=0):
        """Wait until a read is refused for a while, then check the packets in flight."""
        self.command(WAIT_WINDOW, 0, drained, refused, SLOTS + 1)

    def drip(self, plane, steps):
        """After the next core reset, send the plane's old responses one per step. A step is the
        gap from the last flit of the response before (the first: from link_up rising) to the
        header, and the pause from the header to the first payload flit."""
        for gap, pause in steps:
            self.command(PLANE_DRIP, plane, 0, gap, pause)
        return dropped_as_stale(steps, self.timeout[plane])

    def phantom(self, plane, offset, lines):
        """A response on the plane whose sequence number is the next request's plus offset."""
        self.command(PLANE_PHANTOM, plane, lines, offset, self.fresh(16 * lines))

    def check_attempts(self, address, attempts, planes=0):
        self.command(CHECK_ATTEMPT, 0, planes, attempts, address)

    # Reads
    def fresh(self, length, offset=0):
        """A new address range, so that every packet address in a case is unique."""
        address = self.cursor + offset
        span = offset + max(length, 1)
        self.cursor += (span + 255) // 256 * 256 + 256 * self.rng.randrange(0, 4)
        self.cursor = (self.cursor + 4095) // 4096 * 4096 if self.rng.random() < 0.3 else self.cursor
        return address

    def aligned(self, size):
        """A new address range that starts on a multiple of size."""
        self.cursor = (self.cursor + size - 1) // size * size
        return self.fresh(size)

    def fault(self, address, kind, attempts=ALL_ATTEMPTS, param=0):
        self.faults[address] = Fault(address, kind, attempts, param)

    def read(self, address, length, failed=()):
        tag = self.tag & 0xFFFF
        self.tag += 1
        words = read_words(address, length, tag, self.faults, self.retry_limit, failed)
        packets = len(split_read(address, length)) if 1 <= length <= 4096 else 1
        reserved = self.rng.getrandbits(35)
        self.reads.append((0, self.issue_number, len(self.words), len(words), packets, tag, length, reserved, address))
        self.words.extend(words)
        self.packets += packets
        self.read_total += 1
        return self.read_total - 1

    def series(self, address, count, length=16, stride=16):
        """Reads of one packet each, without faults, which the testbench expands
        and checks against memory. Returns the first and last read numbers."""
        if any((address + index * stride) % 256 + length > 256 for index in range(count)):
            raise ValueError("every read of a series must be one packet")
        reserved = self.rng.getrandbits(35)
        self.reads.append((1, self.issue_number, count, stride, 0, self.tag & 0xFFFF, length, reserved, address))
        self.tag += count
        self.packets += count
        self.read_total += count
        return self.read_total - count, self.read_total - 1

    def fresh_read(self, length, offset=0, failed=()):
        return self.read(self.fresh(length, offset), length, failed)

    def random_read(self, small=0.5):
        """A read of random length and alignment, biased toward short reads."""
        if self.rng.random() < small:
            length = self.rng.randrange(1, 257)
        else:
            length = self.rng.randrange(1, 4097)
        offset = self.rng.randrange(0, 256)
        return self.fresh_read(length, offset)

    def full_reads(self, count, length=4096):
        return [self.fresh_read(length) for _ in range(count)]

    # Files: one record a line in hex, most significant field first, after zero marker bits
    #   commands  op, target, register, value (32 bits), extra (64), text (48 characters)
    #   reads     issue phase, first word, word count, packets, tag, length, reserved (40), address (64);
    #             a series record has marker 01 and holds its read count and stride in place of the first
    #             word and word count, and no packets
    #   words     end of packet, error, last, tag, byte mask (64), data (512)
    #   faults    kind, attempts, parameter (32), packet address (64)
    def write(self, folder):
        header = f"// Made by {MADE_BY} (case {self.name})\n"
        with open(os.path.join(folder, f"{self.name}.commands.hex"), "w") as handle:
            handle.write(header)
            for op, target, register, value, extra, text in self.commands + [(END, 0, 0, 0, 0, "")]:
                if len(text) > 48:
                    raise ValueError(f"text longer than 48 characters: {text}")
                raw = text.encode("ascii").ljust(48, b"\0")
                record = (op << 496) | (target << 488) | (register << 480) | (value << 448) | (extra << 384)
                record |= int.from_bytes(raw, "big")
                handle.write(f"{record:0128x}\n")
        with open(os.path.join(folder, f"{self.name}.reads.hex"), "w") as handle:
            handle.write(header)
            for marker, phase, base, count, packets, tag, length, reserved, address in self.reads:
                record = (marker << 216) | (phase << 200) | (base << 168) | (count << 152) | (packets << 136) | (tag << 120)
                record |= (length << 104) | (reserved << 64) | address
                handle.write(f"{record:056x}\n")
        with open(os.path.join(folder, f"{self.name}.words.hex"), "w") as handle:
            handle.write(header)
            for word in self.words:
                record = (int(word.end_of_packet) << 594) | (int(word.error) << 593) | (int(word.last) << 592)
                record |= (word.tag << 576) | (word.mask << 512) | word.data
                handle.write(f"{record:0150x}\n")
        with open(os.path.join(folder, f"{self.name}.faults.hex"), "w") as handle:
            handle.write(header)
            for fault in self.faults.values():
                record = (fault.kind << 112) | (fault.attempts << 96) | (fault.param << 64) | fault.address
                handle.write(f"{record:032x}\n")
        return len(self.commands), self.read_total, len(self.words), len(self.faults)


def workload():
    case = Case("workload", 0x0000_0010_0000_0000)
    case.phase("workload: all planes full, 454 ns round trip")
    case.rtt(PLAN_ROUND_TRIP_PS)
    case.full_reads(150)
    case.issue()
    case.command(MEASURE, 0, 0, 400, 2200)
    case.wait_idle()
    for plane in range(4):
        case.ring_read(node(plane), RTT, RTT_MODEL)
    return case


def weighted_workload(weights):
    """The workload at the given WEIGHT of each plane, for the rate against weights (outside the bench list)."""
    case = Case("workload_weights", 0x0000_0010_0000_0000)
    case.phase(f"workload at weights {weights}")
    for plane, weight in enumerate(weights):
        case.set_weight(plane, weight)
    case.rtt(PLAN_ROUND_TRIP_PS)
    case.full_reads(150)
    case.issue()
    case.command(MEASURE, 0, 0, 400, 2200)
    case.wait_idle()
    return case


def latency():
    case = Case("latency", 0x0000_0020_0000_0000)
    case.phase("latency: one packet at a time")
    case.rtt(100_000)
    case.command(LATENCY_BEGIN)
    layouts = [(256, 0), (1, 0), (1, 255), (16, 0), (16, 240), (32, 16), (64, 0), (64, 63), (65, 63),
               (128, 64), (200, 50), (255, 1), (240, 16), (17, 100), (256, 0), (48, 208)]
    for _ in range(2):
        for length, offset in layouts:
            read = case.fresh_read(length, offset)
            case.issue()
            case.wait_done(read)
            case.wait_cycles(24)
    case.command(LATENCY_END)

    case.phase("round trip 400 ns, inside what 128 slots cover")
    case.rtt(400_000)
    start = case.packets
    case.full_reads(75)
    case.issue()
    case.command(MEASURE, 1, 0, start + 300, start + 1100, "round trip 400 ns")
    case.wait_idle()

    case.phase("round trip 470 ns, above what 128 slots cover")
    case.rtt(470_000)
    start = case.packets
    case.full_reads(75)
    case.issue()
    case.command(MEASURE, 1, 0, start + 300, start + 1100, "round trip 470 ns")
    case.wait_idle()
    return case


def errors():
    case = Case("errors", 0x0000_0030_0000_0000)
    case.rtt(PLAN_ROUND_TRIP_PS)
    late = 3000

    case.phase("CRC errors, losses and stale late responses")
    failing = []
    retried_once = []
    for index in range(60):
        address = case.fresh(256)
        choice = index % 10
        if choice in (1, 2, 3):
            retried_once.append(address)
        if choice == 1:
            case.fault(address, FAULT_HEADER_CRC, 0b1)
        elif choice == 2:
            case.fault(address, FAULT_PAYLOAD_CRC, 0b1, 1 + index % 16)
        elif choice == 3:
            case.fault(address, FAULT_DROP, 0b1)
        elif choice == 4:
            case.fault(address, FAULT_LATE, 0b1, late)
        elif choice == 5:
            case.fault(address, FAULT_HEADER_CRC, 0b11)
        elif choice == 6 and index < 40:
            case.fault(address, [FAULT_DROP, FAULT_HEADER_CRC, FAULT_PAYLOAD_CRC, FAULT_LATE][index // 10], ALL_ATTEMPTS, 3 if index // 10 != 3 else late)
            failing.append(address)
        case.read(address, 256)
    case.issue()
    case.wait_idle()
    for address in failing:
        case.check_attempts(address, 4)
    for address in retried_once:
        case.check_attempts(address, 2, NEW_PLANE_EACH_TIME)

    case.phase("retry limit 1, then 0")
    case.ring_write(TOP, RETRY_LIMIT, 1)
    one = case.fresh(256)
    case.fault(one, FAULT_DROP)
    case.read(one, 256)
    twice = case.fresh(64)
    case.fault(twice, FAULT_HEADER_CRC, 0b1)
    case.read(twice, 64)
    for _ in range(6):
        case.random_read()
    case.issue()
    case.wait_idle()
    case.check_attempts(one, 2)
    case.check_attempts(twice, 2)
    case.ring_write(TOP, RETRY_LIMIT, 0)
    zero = case.fresh(128)
    case.fault(zero, FAULT_PAYLOAD_CRC, 0b1, 2)
    case.read(zero, 128)
    case.full_reads(2, 512)
    case.issue()
    case.wait_idle()
    case.check_attempts(zero, 1)
    case.ring_write(TOP, RETRY_LIMIT, 3)

    case.phase("five header CRC errors, two stale on plane 2")
    for plane in (0, 1, 3):
        case.set_weight(plane, 0)
    for register in (CRC_ERRORS, GAP_EVENTS, TIMEOUT_EVENTS, STALE_DROPS):
        case.ring_read(node(2), register, BASELINE)
    case.command(PLANE_MARK)
    for index in range(40):
        address = case.fresh(256)
        if index in (3, 9, 15, 21, 27):
            case.fault(address, FAULT_HEADER_CRC, 0b1)
        if index in (6, 18):
            case.fault(address, FAULT_LATE, 0b1, late)
        case.read(address, 256)
    case.issue()
    case.wait_idle()
    case.ring_read(node(2), CRC_ERRORS, DELTA, 5)
    case.ring_read(node(2), GAP_EVENTS, ACCUMULATE)
    case.ring_read(node(2), TIMEOUT_EVENTS, ACCUMULATE_CHECK, 7)
    case.ring_read(node(2), STALE_DROPS, DELTA, 2)
    case.command(PLANE_CHECK, 2, STAT_REQUESTS, 47, 47)
    for plane in (0, 1, 3):
        case.set_weight(plane, 17)
    case.phase("1000 packets after the errors")
    case.full_reads(63)
    case.issue()
    case.wait_idle()

    # A fabric fault can deliver a response that no outstanding request
    # holds, ahead of every request sent or behind the head. Each is dropped
    # as stale, with nothing reported lost, and traffic then goes on.
    case.phase("responses that match no request on plane 1")
    for register in (GAP_EVENTS, TIMEOUT_EVENTS, STALE_DROPS):
        case.ring_read(node(1), register, BASELINE)
    idle_phantoms = [(0, 4), (1, 1), (127, 16), (4000, 2), (-1, 1), (-128, 16), (-129, 3)]
    for offset, lines in idle_phantoms:
        case.phantom(1, offset, lines)
    case.wait_idle()
    case.ring_read(node(1), STALE_DROPS, DELTA, len(idle_phantoms))

    # With requests held in the fabric, the next sequence number lies just
    # past the outstanding range.
    case.ring_read(node(1), STALE_DROPS, BASELINE)
    for plane in (0, 2, 3):
        case.set_weight(plane, 0)
    case.command(PLANE_MARK)
    case.command(PLANE_HOLD, 1, 0, 1)
    held = [case.fresh_read(256) for _ in range(6)]
    case.issue()
    case.command(WAIT_STAT, 1, STAT_REQUESTS, 6)
    case.wait_cycles(40)
    held_phantoms = [(0, 16), (-7, 2), (121, 1)]
    for offset, lines in held_phantoms:
        case.phantom(1, offset, lines)
    case.wait_cycles(200)
    case.command(PLANE_HOLD, 1, 0, 2)
    case.wait_done(held[-1])
    case.wait_idle()
    case.ring_read(node(1), STALE_DROPS, DELTA, len(held_phantoms))
    case.ring_read(node(1), GAP_EVENTS, DELTA, 0)
    case.ring_read(node(1), TIMEOUT_EVENTS, DELTA, 0)
    for plane in (0, 2, 3):
        case.set_weight(plane, 17)
    case.full_reads(8, 1024)
    case.issue()
    case.wait_idle()

    case.phase("burst loss of 40 on plane 0, two back to back")
    for plane in (1, 2, 3):
        case.set_weight(plane, 0)
    case.ring_read(node(0), GAP_EVENTS, BASELINE)
    case.ring_read(node(0), TIMEOUT_EVENTS, BASELINE)
    case.command(PLANE_BURST, 0, FAULT_DROP, 40)
    for _ in range(40):
        case.fresh_read(256)
    # the first payload flit after the loss waits while the gaps are popped
    after_burst = case.fresh(256)
    case.fault(after_burst, FAULT_PAYLOAD_CRC, 0b1, 1)
    case.read(after_burst, 256)
    case.fresh_read(256)
    case.issue()
    case.wait_idle()
    case.check_attempts(after_burst, 2)
    case.ring_read(node(0), GAP_EVENTS, ACCUMULATE)
    case.ring_read(node(0), TIMEOUT_EVENTS, ACCUMULATE_CHECK, 40)

    case.phase("timeout of the next entry against a last word")
    case.ring_write(node(0), TIMEOUT, 200)
    case.ring_read(node(0), TIMEOUT_EVENTS, BASELINE)
    case.ring_read(node(0), GAP_EVENTS, BASELINE)
    trials = 0
    for step in range(-8, 9):
        case.rtt(cycles_ps(200 - 17 - 6 + step), 0)
        first = case.fresh(256)
        second = case.fresh(64)
        case.fault(second, FAULT_DROP, 0b1)
        case.read(first, 256)
        read = case.read(second, 64)
        case.issue()
        case.wait_done(read)
        trials += 1
    case.ring_read(node(0), GAP_EVENTS, ACCUMULATE)
    case.ring_read(node(0), TIMEOUT_EVENTS, ACCUMULATE_CHECK, trials)

    case.phase("gap of the next entry against a last word")
    case.rtt(cycles_ps(150), 0)
    case.ring_write(node(0), TIMEOUT, RESET_TIMEOUT)
    case.ring_read(node(0), TIMEOUT_EVENTS, BASELINE)
    case.ring_read(node(0), GAP_EVENTS, BASELINE)
    trials = 0
    for length in (16, 32, 256):
        for pause in range(4):
            first = case.fresh(length)
            lost = case.fresh(64)
            after = case.fresh(64)
            case.fault(lost, FAULT_DROP, 0b1)
            case.fault(after, FAULT_PAUSE, ALL_ATTEMPTS, pause)
            case.read(first, length)
            case.read(lost, 64)
            read = case.read(after, 64)
            case.issue()
            case.wait_done(read)
            trials += 1
    case.ring_read(node(0), GAP_EVENTS, ACCUMULATE)
    case.ring_read(node(0), TIMEOUT_EVENTS, ACCUMULATE_CHECK, trials)
    case.rtt(PLAN_ROUND_TRIP_PS, 0)
    for plane in (1, 2, 3):
        case.set_weight(plane, 17)

    case.phase("random faults on first attempts, fabric jitter")
    case.command(PLANE_RANDOM, ALL_PLANES, 0, (20 << 24) | (20 << 16) | (20 << 8) | 10, late)
    case.command(PLANE_JITTER, ALL_PLANES, 0, 10)
    case.command(HOST_READY, READY_RANDOM, 0, 80)
    for _ in range(120):
        case.random_read(0.6)
    case.issue()
    case.wait_idle()
    case.command(PLANE_RANDOM, ALL_PLANES, 0, 0)
    case.command(PLANE_JITTER, ALL_PLANES, 0, 0)
    return case


def planes():
    case = Case("planes", 0x0000_0040_0000_0000)
    case.rtt(PLAN_ROUND_TRIP_PS)

    case.phase("plane 1 disabled by PLANE_ENABLE")
    case.set_enable(0b1101)
    reissued = []
    for index in range(40):
        address = case.fresh(256)
        if index % 8 == 3:
            case.fault(address, FAULT_HEADER_CRC, 0b1)
            reissued.append(address)
        case.read(address, 256)
    case.issue()
    case.wait_idle()
    for address in reissued:
        case.check_attempts(address, 2, NEW_PLANE_EACH_TIME)
    case.set_enable(0b1111)

    case.phase("plane 2 at weight 0")
    case.set_weight(2, 0)
    for index in range(40):
        address = case.fresh(256)
        if index % 8 == 5:
            case.fault(address, FAULT_DROP, 0b1)
        case.read(address, 256)
    case.issue()
    case.wait_idle()
    case.set_weight(2, 17)

    case.phase("mask 0001, header CRC error on plane 0")
    case.set_enable(0b0001)
    lost = case.fresh(256)
    case.fault(lost, FAULT_HEADER_CRC, 0b1)
    case.read(lost, 256)
    for _ in range(10):
        case.fresh_read(256)
    case.issue()
    case.wait_idle()
    case.check_attempts(lost, 2, 0b0001)

    case.phase("enable mask changed to 0110 in mid-traffic")
    reads = [case.fresh_read(1024) for _ in range(30)]
    case.issue()
    case.wait_accept(reads[8])
    case.set_enable(0b0110)
    case.wait_accept(reads[16])
    late = case.fresh(256)
    case.fault(late, FAULT_DROP, 0b1)
    case.read(late, 256)
    case.issue()
    case.wait_idle()
    case.set_enable(0b1111)

    case.phase("planes 0, 1 and 3 stop returning credits")
    case.command(PLANE_MARK)
    for plane in (0, 1, 3):
        case.command(PLANE_STOP, plane, 0, 1)
    case.full_reads(24, 4096)
    case.issue()
    for plane in (0, 1, 3):
        case.command(WAIT_STAT, plane, STAT_REQUESTS, 63)
    case.wait_cycles(300)
    for plane in (0, 1, 3):
        case.command(PLANE_CHECK, plane, STAT_REQUESTS, 64, 64)

    # Every credit of the stuck planes is spent, so each reissue waits for its
    # failed plane.
    case.phase("header CRC errors on plane 2, others stuck")
    for attempt in range(4):
        stuck = case.fresh(256)
        case.fault(stuck, FAULT_HEADER_CRC, 0b1)
        read = case.read(stuck, 256)
        case.full_reads(4, 1024)
        case.issue()
        case.wait_done(read)
        case.check_attempts(stuck, 2)
        case.command(CHECK_DELAY, int(attempt == 3), 0, 2000, stuck)
    for plane in (0, 1, 3):
        case.command(PLANE_CHECK, plane, STAT_REQUESTS, 64, 64)
        case.command(PLANE_STOP, plane, 0, 0)
    case.wait_idle()

    case.phase("plane 2 stops returning credits")
    case.command(PLANE_MARK)
    case.command(PLANE_STOP, 2, 0, 1)
    case.full_reads(24, 4096)
    case.issue()
    case.command(WAIT_STAT, 2, STAT_REQUESTS, 63)
    case.wait_cycles(300)
    case.command(PLANE_CHECK, 2, STAT_REQUESTS, 64, 64)
    case.command(PLANE_STOP, 2, 0, 0)
    case.wait_idle()

    case.phase("plane 2 alone stops with a reissue pending")
    case.ring_write(TOP, RETRY_LIMIT, 1)
    for plane in (0, 1, 3):
        case.set_weight(plane, 0)
    case.command(PLANE_STOP, 2, 0, 1)
    doomed = case.fresh(256)
    case.fault(doomed, FAULT_HEADER_CRC, 0b1)
    read = case.read(doomed, 256, failed=(doomed,))
    case.full_reads(5, 4096)
    case.issue()
    case.wait_done(read, 60000)
    case.command(PLANE_STOP, 2, 0, 0)
    case.wait_idle()
    case.check_attempts(doomed, 1)
    for plane in (0, 1, 3):
        case.set_weight(plane, 17)
    case.ring_write(TOP, RETRY_LIMIT, 3)

    case.phase("no plane left for a reissue")
    orphan = case.fresh(256)
    case.fault(orphan, FAULT_DROP, 0b1)
    read = case.read(orphan, 256, failed=(orphan,))
    case.issue()
    case.wait_accept(read)
    case.wait_cycles(60)
    case.set_enable(0)
    case.wait_done(read, 4000)
    case.check_attempts(orphan, 1)
    case.set_enable(0b1111)
    case.full_reads(8, 1024)
    case.issue()
    case.wait_idle()
    return case


def backpressure():
    case = Case("backpressure", 0x0000_0050_0000_0000)
    case.rtt(PLAN_ROUND_TRIP_PS)

    case.phase("host ready low 1 to 5 cycles at each word")
    case.command(HOST_READY, READY_STALLS)
    for index in range(100):
        if index % 5 == 4:
            case.fresh_read(256 + 64, 32)
        else:
            case.fresh_read(256)
    case.issue()
    case.wait_idle()

    case.phase("host ready random at 50 percent")
    case.command(HOST_READY, READY_RANDOM, 0, 50)
    for _ in range(80):
        case.random_read(0.5)
    case.issue()
    case.wait_idle()

    case.phase("host ready low until the window fills")
    case.command(HOST_READY, READY_LOW)
    reads = case.full_reads(12, 4096)
    case.issue()
    case.wait_accept(reads[0])
    case.wait_window(400, drained=DRAINED_PACKETS)
    case.command(HOST_READY, READY_HIGH)
    case.wait_idle()

    case.phase("host ready random at 50 percent, full packets")
    case.command(HOST_READY, READY_RANDOM, 0, 50)
    case.full_reads(20, 4096)
    case.issue()
    case.wait_idle()
    case.command(HOST_READY, READY_HIGH)
    return case


def reads():
    case = Case("reads", 0x0000_0060_0000_0000)
    case.rtt(PLAN_ROUND_TRIP_PS)
    case.command(SENT_ONCE, value=1)

    case.phase("short and unaligned reads")
    case.read(0x1F0, 32)
    case.read(0x108, 16)
    case.read(0x2000, 32)
    case.read(0x2020, 32)
    case.read(0x3010, 4096)
    case.read(0x5FF1, 4096)
    case.read(0x8000, 4096)
    case.read(0xA001, 1)
    case.read(0xA1FF, 1)
    case.read(0xA23F, 2)
    case.read(0xA301, 255)
    case.read(0xA4C0, 64)
    case.read(0xA5C1, 63)
    case.read(0xA6FF, 258)
    case.read(0xFFFF_FFFF_0000_0F00, 512)
    case.read(0x8000_0000_0000_0000, 100)
    case.read(0x0000_1234_5678_9AB0, 1000)
    case.issue()
    case.wait_idle()

    case.phase("reads of bad length")
    for length in (0, 4097, 8191):
        case.fresh_read(256)
        case.fresh_read(length)
    case.fresh_read(300, 7)
    case.issue()
    case.wait_idle()

    # Deficit round robin hands a run of small packets to one plane, so its
    # 16-byte responses arrive back to back while the others send full packets.
    case.phase("16-byte packets among full packets")
    for index in range(90):
        if index % 9 == 0:
            case.fresh_read(4096)
        else:
            case.fresh_read(16, 16 * case.rng.randrange(0, 16))
    case.issue()
    case.wait_idle()

    # At WEIGHT 1 on every plane each quantum is 17 flits, the cost of a full
    # packet, so deficit round robin sends full packets to the planes in turn
    # once the deficits left at WEIGHT 17 are spent. A quantum of any other
    # size would let a plane take two packets in a row now and then.
    case.phase("full packets at weight 1, planes in turn")
    for plane in range(4):
        case.set_weight(plane, 1)
    turns = [case.fresh_read(256) for _ in range(TURN_WARM_UP + TURN_CHECKED)]
    case.issue()
    case.wait_idle()
    case.command(CHECK_TURNS, value=turns[TURN_WARM_UP], extra=turns[-1] + 1)
    for plane in range(4):
        case.set_weight(plane, 17)

    case.phase("random lengths and alignments")
    case.command(HOST_READY, READY_RANDOM, 0, 90)
    case.command(HOST_GAP, 0, 0, 20)
    for _ in range(250):
        case.random_read(0.6)
    case.issue()
    case.wait_idle()
    case.command(HOST_READY, READY_HIGH)
    case.command(HOST_GAP, 0, 0, 0)

    case.phase("no packet lost, stale or retried")
    for plane in range(4):
        for register in (CRC_ERRORS, GAP_EVENTS, TIMEOUT_EVENTS, STALE_DROPS):
            case.ring_read(node(plane), register, EQUAL, 0)
    return case


def window():
    case = Case("window", 0x0000_0070_0000_0000)
    case.rtt(PLAN_ROUND_TRIP_PS)

    case.phase("every slot in use")
    case.command(PLANE_MARK)
    case.command(PLANE_HOLD, ALL_PLANES, 0, 1)
    first = case.fresh_read(64)
    for _ in range(110):
        case.fresh_read(64)
    case.fresh_read(4096, 16)
    for _ in range(4):
        case.fresh_read(256)
    case.issue()
    case.wait_accept(first)
    case.wait_window(300)
    case.command(PLANE_HOLD, ALL_PLANES, 0, 2)
    case.wait_idle()

    case.phase("timers lowered with the window full")
    case.command(PLANE_MARK)
    for plane in range(4):
        for register in (GAP_EVENTS, TIMEOUT_EVENTS, STALE_DROPS):
            case.ring_read(node(plane), register, BASELINE)
    case.command(PLANE_HOLD, ALL_PLANES, 0, 1)
    reads = case.full_reads(10, 4096)
    case.issue()
    case.wait_accept(reads[0])
    case.wait_window(200)
    case.command(PLANE_HOLD, ALL_PLANES, 0, 0)
    case.rtt(cycles_ps(300))
    for plane in range(4):
        case.ring_raw(ring_word(1, node(plane), TIMEOUT, 225), ring_word(2, 0, TIMEOUT, 225))
    case.command(RING_FLUSH)
    # Restore the timer before the reissues queue up on the links behind one another.
    for plane in range(4):
        case.ring_raw(ring_word(1, node(plane), TIMEOUT, RESET_TIMEOUT), ring_word(2, 0, TIMEOUT, RESET_TIMEOUT))
    case.command(RING_FLUSH)
    case.wait_cycles(600)
    case.command(PLANE_HOLD, ALL_PLANES, 0, 2)
    case.wait_idle()
    for plane in range(4):
        case.ring_read(node(plane), GAP_EVENTS, DELTA, 0)
        case.ring_read(node(plane), TIMEOUT_EVENTS, DELTA_PLUS_STAT, 0, STAT_HELD)
        case.ring_read(node(plane), STALE_DROPS, DELTA_PLUS_STAT, 0, STAT_HELD)
    case.rtt(PLAN_ROUND_TRIP_PS)

    case.phase("window refilled at full rate")
    case.full_reads(30, 4096)
    case.issue()
    case.wait_idle()
    return case


def core_reset():
    case = Case("core_reset", 0x0000_0080_0000_0000)
    case.rtt(PLAN_ROUND_TRIP_PS)

    case.phase("core reset with 100 packets in flight")
    case.command(HOST_READY, READY_RANDOM, 0, 40)
    reads = case.full_reads(20, 4096)
    case.issue()
    case.wait_done(reads[2])
    case.command(WAIT_INFLIGHT, 0, 0, 100)
    case.command(CORE_RESET, 0, 1, 8, 0)
    case.command(HOST_READY, READY_HIGH)
    case.command(PLANE_MARK)
    case.wait_cycles(100)
    case.command(PLANE_STOP, 0, 0, 1)
    case.full_reads(20, 4096)
    case.issue()
    case.command(WAIT_STAT, 0, STAT_REQUESTS, 63)
    case.wait_cycles(200)
    case.command(PLANE_CHECK, 0, STAT_REQUESTS, 64, 64)
    case.command(PLANE_STOP, 0, 0, 0)
    case.wait_idle()
    for plane in range(4):
        case.ring_read(node(plane), EPOCH, EQUAL, 1)

    case.phase("weight written twice, then core reset")
    case.set_weight(3, 8)
    case.set_weight(3, 0)
    case.full_reads(10, 4096)
    case.issue()
    case.command(WAIT_INFLIGHT, 0, 0, 40)
    case.command(CORE_RESET, 0, 0, 6, 0)
    case.full_reads(12, 1024)
    case.issue()
    case.wait_idle()
    case.ring_read(node(3), WEIGHT, EQUAL, 0)

    case.phase("weight written three times, then core reset")
    case.set_weight(3, 17)
    case.full_reads(10, 4096)
    case.issue()
    case.command(WAIT_INFLIGHT, 0, 0, 40)
    case.command(CORE_RESET, 0, 0, 6, 0)
    case.command(PLANE_MARK)
    case.full_reads(12, 1024)
    case.issue()
    case.wait_idle()
    case.command(PLANE_CHECK, 3, STAT_REQUESTS, 8, 1000)
    for plane in range(4):
        case.ring_read(node(plane), EPOCH, EQUAL, 3)

    case.phase("responses delayed across core reset, 3 timeouts")
    timeout = 1200
    for plane in range(4):
        case.ring_write(node(plane), TIMEOUT, timeout)
    case.command(CORE_RESET, 0, 0, 6, 0)
    case.command(PLANE_MARK)
    reads = [case.fresh_read(64) for _ in range(60)]
    case.issue()
    case.wait_accept(reads[-1])
    case.wait_cycles(20)
    case.command(CORE_RESET, 0, 0, 6, 3 * timeout)
    case.command(PLANE_MARK)
    case.command(WAIT_RELEASE, 0, 0, 5 * timeout // 2)
    case.rtt(cycles_ps(3 * timeout // 4))
    for _ in range(40):
        case.fresh_read(64)
    case.issue()
    case.wait_idle()
    for plane in range(4):
        case.command(PLANE_CHECK, plane, STAT_OLD, 1, 1000)
        case.ring_read(node(plane), STALE_DROPS, EQUAL_PLUS_STAT, 0, STAT_OLD)
        case.ring_read(node(plane), GAP_EVENTS, EQUAL, 0)
        case.ring_read(node(plane), TIMEOUT_EVENTS, EQUAL, 0)
        case.ring_read(node(plane), EPOCH, EQUAL, 5)
        case.ring_read(node(plane), RTT, RANGE, 3 * timeout // 4 - 2, upper=3 * timeout // 4 + 8)
        case.ring_write(node(plane), TIMEOUT, RESET_TIMEOUT)
    case.rtt(PLAN_ROUND_TRIP_PS)

    case.phase("traffic after the resets")
    case.full_reads(10, 4096)
    case.issue()
    case.wait_idle()

    # Old responses on plane 3 arrive with gaps that grow by one cycle across
    # TIMEOUT, so one header comes in the last cycle of the quiet period and
    # the next in the first cycle after it.
    case.phase("flits on plane 3 through the quiet period")
    timeout = 400
    case.rtt(cycles_ps(timeout // 2))
    for plane in range(4):
        case.ring_write(node(plane), TIMEOUT, timeout)
    for plane in (0, 1, 2):
        case.set_weight(plane, 0)
    case.command(PLANE_MARK)
    case.command(PLANE_HOLD, 3, 0, 1)
    held = 12
    for _ in range(held):
        case.fresh_read(64)
    case.issue()
    case.command(WAIT_STAT, 3, STAT_REQUESTS, held)
    stale = case.drip(3, [(timeout // 2, 1)] + [(timeout - 5 + step, 1) for step in range(held - 1)])
    case.command(CORE_RESET, 0, 0, 7, 0)
    case.command(PLANE_MARK)
    case.command(PLANE_HOLD, 3, 0, 0)
    case.full_reads(6, 1024)
    case.issue()
    for plane in (0, 1, 2):
        case.set_weight(plane, 17)
    case.wait_idle()
    case.command(PLANE_CHECK, 3, STAT_OLD, stale, stale)
    case.ring_read(node(3), STALE_DROPS, EQUAL_PLUS_STAT, 0, STAT_OLD)
    for plane in range(4):
        case.ring_read(node(plane), EPOCH, EQUAL, 6)

    # The first payload comes exactly TIMEOUT cycles after its header and the
    # second header exactly TIMEOUT cycles after that payload, so both are
    # dropped. The second payload comes after the quiet period has ended, and
    # must be dropped with its header. New responses follow on the same plane,
    # so a payload flit kept by mistake would reach the host.
    case.phase("old header in the quiet period, payload after it")
    timeout = 300
    for plane in range(4):
        case.ring_write(node(plane), TIMEOUT, timeout)
    for plane in (0, 1, 2):
        case.set_weight(plane, 0)
    case.command(PLANE_MARK)
    case.command(PLANE_HOLD, 3, 0, 1)
    held = 4
    for _ in range(held):
        case.fresh_read(256)
    case.issue()
    case.command(WAIT_STAT, 3, STAT_REQUESTS, held)
    stale = case.drip(3, [(100, timeout), (timeout, timeout + 8), (1, 1), (1, 1)])
    case.command(CORE_RESET, 0, 0, 6, 0)
    case.command(PLANE_MARK)
    case.command(PLANE_HOLD, 3, 0, 0)
    # keep the new traffic light, so that none of it times out
    case.rtt(cycles_ps(100))
    case.full_reads(2, 256)
    for _ in range(32):
        case.fresh_read(16, 16 * case.rng.randrange(0, 16))
    case.issue()
    case.wait_idle()
    case.command(PLANE_CHECK, 3, STAT_OLD, stale, stale)
    case.ring_read(node(3), STALE_DROPS, EQUAL_PLUS_STAT, 0, STAT_OLD)
    for register in (CRC_ERRORS, GAP_EVENTS, TIMEOUT_EVENTS):
        case.ring_read(node(3), register, EQUAL, 0)
    for plane in (0, 1, 2):
        case.set_weight(plane, 17)
    for plane in range(4):
        case.ring_read(node(plane), EPOCH, EQUAL, 7)
        case.ring_write(node(plane), TIMEOUT, RESET_TIMEOUT)

    # The first header after the loss waits while 40 entries are popped, one
    # a cycle, and the one-line responses behind it fill the record queue.
    case.phase("burst loss of 40 on plane 3, one-line packets")
    for plane in (0, 1, 2):
        case.set_weight(plane, 0)
    for register in (GAP_EVENTS, TIMEOUT_EVENTS, STALE_DROPS):
        case.ring_read(node(3), register, BASELINE)
    case.command(PLANE_MARK)
    case.command(PLANE_BURST, 3, FAULT_DROP, 40)
    for _ in range(120):
        case.fresh_read(16, 16 * case.rng.randrange(0, 16))
    case.issue()
    case.wait_idle()
    case.ring_read(node(3), GAP_EVENTS, ACCUMULATE)
    case.ring_read(node(3), TIMEOUT_EVENTS, ACCUMULATE_CHECK, 40)
    case.ring_read(node(3), STALE_DROPS, DELTA, 0)
    case.command(PLANE_CHECK, 3, STAT_REQUESTS, 160, 160)
    for plane in (0, 1, 2):
        case.set_weight(plane, 17)

    case.phase("round-trip estimate after a core reset")
    case.command(CORE_RESET, 0, 0, 5, 0)
    case.rtt(cycles_ps(301))
    case.command(PLANE_JITTER, ALL_PLANES, 0, 10)
    case.full_reads(8, 1024)
    for _ in range(24):
        case.random_read(0.7)
    case.issue()
    case.wait_idle()
    case.command(PLANE_JITTER, ALL_PLANES, 0, 0)
    for plane in range(4):
        case.ring_read(node(plane), RTT, RTT_MODEL)
        case.ring_read(node(plane), EPOCH, EQUAL, 8)
    return case


def ring_reset():
    case = Case("ring_reset", 0x0000_0090_0000_0000)
    case.rtt(PLAN_ROUND_TRIP_PS)

    case.phase("ring word format, back to back")
    for hop in (5, 6, 7):
        case.ring_raw(ring_word(0, hop, 1, 0x123), ring_word(0, hop - 5, 1, 0x123))
    case.ring_raw(ring_word(3, 2, 4, 0xABCDEF), ring_word(3, 2, 4, 0xABCDEF))
    case.ring_raw(ring_word(2, 0, 6, 0x55AA), ring_word(2, 0, 6, 0x55AA))
    case.ring_raw(ring_word(0, TOP, 5, 0), ring_word(2, 0, 5, 0))
    case.ring_raw(ring_word(1, TOP, 6, 0x77), ring_word(2, 0, 6, 0))
    case.ring_raw(ring_word(1, TOP, RETRY_LIMIT, 0x1F3), ring_word(2, 0, RETRY_LIMIT, 3))
    case.ring_raw(ring_word(1, node(1), TIMEOUT, 0x12345), ring_word(2, 0, TIMEOUT, 0x2345))
    case.ring_raw(ring_word(1, node(1), TIMEOUT, RESET_TIMEOUT), ring_word(2, 0, TIMEOUT, RESET_TIMEOUT))
    case.ring_raw(ring_word(1, node(3), EPOCH, 9), ring_word(2, 0, EPOCH, 0))
    case.ring_raw(ring_word(0, node(2), WEIGHT, 0), ring_word(2, 0, WEIGHT, 17))
    case.command(RING_FLUSH)

    case.phase("ring reads and writes in mid-traffic")
    reads = case.full_reads(40, 4096)
    case.issue()
    case.wait_accept(reads[10])
    case.set_weight(1, 34)
    case.set_weight(2, 8)
    case.wait_accept(reads[25])
    for plane in range(4):
        case.ring_read(node(plane), RTT, RANGE, 480, upper=1200)
        case.ring_read(node(plane), CRC_ERRORS, EQUAL, 0)
    case.set_weight(1, 17)
    case.set_weight(2, 17)
    case.wait_idle()

    case.phase("ring reset alone in mid-traffic")
    case.ring_write(TOP, RETRY_LIMIT, 1)
    case.set_enable(0b0111)
    case.ring_write(node(0), TIMEOUT, 3000)
    case.set_weight(1, 0)
    case.set_weight(2, 0)
    case.set_weight(2, 0)
    reads = case.full_reads(6, 1024)
    case.issue()
    case.wait_accept(reads[3])
    case.ring_reset()
    case.command(PLANE_MARK)
    case.full_reads(20, 4096)
    case.issue()
    case.wait_idle()
    for plane in (1, 2, 3):
        case.command(PLANE_CHECK, plane, STAT_REQUESTS, 20, 1000)
    case.ring_read(TOP, RETRY_LIMIT, EQUAL, 3)
    case.ring_read(TOP, PLANE_ENABLE, EQUAL, 0xF)
    for plane in range(4):
        case.ring_read(node(plane), WEIGHT, EQUAL, 17)
        case.ring_read(node(plane), TIMEOUT, EQUAL, RESET_TIMEOUT)
        case.ring_read(node(plane), EPOCH, EQUAL, 0)

    case.phase("retry limit back at 3 after ring reset")
    doomed = case.fresh(256)
    case.fault(doomed, FAULT_DROP)
    case.read(doomed, 256)
    case.full_reads(20, 1024)
    case.issue()
    case.wait_idle()
    case.check_attempts(doomed, 4)

    # Responses of epoch 1 are held in the fabric across a ring reset and the
    # next core reset. Had the ring reset cleared EPOCH, the core would take
    # epoch 1 again and the old responses would match the new requests that
    # carry their sequence numbers.
    case.phase("EPOCH kept through a ring reset alone")
    for plane in range(4):
        case.ring_read(node(plane), EPOCH, EQUAL, 0)
    case.command(PLANE_HOLD, ALL_PLANES, 0, 1)
    reads = case.full_reads(8, 1024)
    case.issue()
    case.wait_accept(reads[-1])
    case.wait_cycles(100)
    case.command(CORE_RESET, 0, 0, 6, 0)
    reads = case.full_reads(8, 1024)
    case.issue()
    case.wait_accept(reads[-1])
    case.wait_cycles(100)
    for plane in range(4):
        case.ring_read(node(plane), EPOCH, EQUAL, 1)
    case.ring_reset()
    # A read-only register may read zero in the first 16 ring cycles after the ring reset.
    case.wait_cycles(100)
    for plane in range(4):
        case.ring_read(node(plane), EPOCH, EQUAL, 1)
    reads = case.full_reads(2, 1024)
    case.issue()
    case.wait_accept(reads[-1])
    case.wait_cycles(100)
    case.command(CORE_RESET, 0, 0, 6, 0)
    case.command(PLANE_MARK)
    case.command(PLANE_HOLD, ALL_PLANES, 0, 0)
    case.rtt(cycles_ps(1500))
    reads = case.full_reads(16, 1024)
    case.issue()
    case.wait_accept(reads[-1])
    for plane in range(4):
        case.command(WAIT_STAT, plane, STAT_REQUESTS, 12)
    case.command(PLANE_HOLD, ALL_PLANES, 0, 2)
    case.wait_idle()
    for plane in range(4):
        case.command(PLANE_CHECK, plane, STAT_HELD, 12, 1000)
        case.command(PLANE_CHECK, plane, STAT_OLD, 12, 1000)
        case.ring_read(node(plane), STALE_DROPS, EQUAL_PLUS_STAT, 0, STAT_OLD)
        case.ring_read(node(plane), GAP_EVENTS, EQUAL, 0)
        case.ring_read(node(plane), TIMEOUT_EVENTS, EQUAL, 0)
        case.ring_read(node(plane), EPOCH, EQUAL, 2)
    case.rtt(PLAN_ROUND_TRIP_PS)
    return case


def mixed():
    case = Case("mixed", 0x0000_00A0_0000_0000)
    rng = case.rng
    case.phase("mixed traffic with random faults and settings")
    case.command(PLANE_RANDOM, ALL_PLANES, 0, (15 << 24) | (15 << 16) | (15 << 8) | 8, 3000)
    case.command(PLANE_JITTER, ALL_PLANES, 0, 5)
    for plane in range(4):
        case.rtt(rng.randrange(200, 455) * 1000, plane)
    for step in range(6):
        case.command(HOST_READY, READY_RANDOM, 0, rng.choice((30, 60, 90, 100)))
        reads = [case.random_read(0.5) for _ in range(60)]
        case.issue()
        case.wait_accept(reads[20])
        plane = rng.randrange(4)
        case.set_weight(plane, rng.randrange(1, 60))
        case.ring_read(node(plane), rng.choice((RTT, CRC_ERRORS, GAP_EVENTS, TIMEOUT_EVENTS, STALE_DROPS)))
        if step % 2:
            case.wait_idle()
    case.wait_idle()
    return case


# host_req_ready may follow the last quiet period by the settings' ring
# round trip and a few registers
READY_MARGIN = 64


def plane_3_without_credit(case, timeout):
    """After a reset with plane 3 stopped: host_req_ready rises, and reads go out on planes 0 to 2 alone."""
    case.command(PLANE_MARK)
    case.wait_ready(timeout + READY_MARGIN)
    reads = [case.fresh_read(1024) for _ in range(4)]
    case.issue()
    case.wait_done(reads[-1])
    case.command(PLANE_CHECK, 3, STAT_REQUESTS, 0, 0)
    for plane in (0, 1, 2):
        case.command(PLANE_CHECK, plane, STAT_REQUESTS, 1, 16)
    case.command(PLANE_STOP, 3, 0, 0)


def ready_without_credit():
    case = Case("ready_without_credit", 0x0000_00B0_0000_0000)
    timeout = 300
    case.power_up()
    case.rtt(cycles_ps(100))
    for plane in range(4):
        case.ring_write(node(plane), TIMEOUT, timeout)

    # Plane 3's fabric keeps both requests and answers neither. A stopped
    # plane returns no credit after link_up, as a fabric with a full buffer.
    case.phase("plane 3 holds two requests, core reset alone")
    case.set_enable(0b1000)
    case.command(PLANE_STOP, 3, 0, 1)
    case.command(PLANE_HOLD, 3, 0, 1)
    for _ in range(2):
        case.fresh_read(256)
    case.issue()
    case.command(WAIT_STAT, 3, STAT_REQUESTS, 2)
    case.set_enable(0b1111)
    case.command(CORE_RESET, 0, 0, 6, 0)
    plane_3_without_credit(case, timeout)
    case.command(PLANE_HOLD, 3, 0, 2)
    case.wait_idle()
    case.command(PLANE_CHECK, 3, STAT_OLD, 2, 2)
    case.ring_read(node(3), STALE_DROPS, EQUAL_PLUS_STAT, 0, STAT_OLD)

    case.phase("plane 3 disabled by PLANE_ENABLE, core reset")
    case.set_enable(0b0111)
    case.command(PLANE_STOP, 3, 0, 1)
    case.command(CORE_RESET, 0, 0, 6, 0)
    plane_3_without_credit(case, timeout)
    case.wait_idle()
    case.set_enable(0b1111)

    case.phase("plane 3 at weight 0, core reset")
    case.set_weight(3, 0)
    case.command(PLANE_STOP, 3, 0, 1)
    case.command(CORE_RESET, 0, 0, 6, 0)
    plane_3_without_credit(case, timeout)
    case.wait_idle()
    case.set_weight(3, 17)

    case.phase("power-up, plane 3 never returns a credit")
    case.command(PLANE_STOP, 3, 0, 1)
    case.power_up()
    plane_3_without_credit(case, RESET_TIMEOUT)
    case.wait_idle()
    return case


def small_weights():
    case = Case("small_weights", 0x0000_00C0_0000_0000)
    headers = 96

    # Four full packets every 17 cycles bound the span of the headers. Each
    # burst starts from both resets, so spans at weights of one ratio may
    # differ only by a round of the four turns.
    most = -(-(headers - 1) * FULL_PACKET_FLITS // 4)
    turn_round = 4
    bursts = [
        ([17, 17, 17, 17], 16, SPAN_KEEP, most),
        ([1, 1, 1, 1], 16, SPAN_COMPARE, most),
        ([17, 34, 51, 68], 10, SPAN_KEEP, 0),
        ([1, 2, 3, 4], 10, SPAN_COMPARE, 0),
    ]
    for weights, count, mode, bound in bursts:
        case.phase("weights " + " ".join(str(weight) for weight in weights))
        case.power_up()
        case.rtt(cycles_ps(40))
        for plane, weight in enumerate(weights):
            if weight != 17:
                case.set_weight(plane, weight)
        case.command(PLANE_MARK)
        for _ in range(count):
            case.read(case.aligned(4096), 4096)
        case.issue()
        case.header_span(headers, mode, bound, turn_round if mode == SPAN_COMPARE else 0)
        case.wait_idle()

        # Every plane stays eligible, and each turn pays whole packets, so a
        # plane's count is off its share by at most one turn's packets at the
        # end and one packet of deficit left from before the burst.
        packets = count * 4096 // 256
        shares = [weight // min(weights) for weight in weights]
        for plane, share in enumerate(shares):
            expected = packets * share // sum(shares)
            case.command(PLANE_CHECK, plane, STAT_REQUESTS, expected - share - 1, expected + share + 1)
    return case


def alias_epoch():
    case = Case("alias_epoch", 0x0000_00D0_0000_0000)
    timeout = 100
    case.power_up()
    case.rtt(cycles_ps(40))
    for plane in range(4):
        case.ring_write(node(plane), TIMEOUT, timeout)
    case.set_enable(0b0001)

    # Read A's response is held until plane 0 sends its request number 1,
    # which is read B's once the sequence counts on across the core resets.
    case.phase("read A held across 16 core resets")
    first = case.cursor + 0xA0000
    second = case.cursor + 0xB0000
    case.cursor += 0x100000
    if memory_bytes(first, 64) == memory_bytes(second, 64):
        raise ValueError("reads A and B must return different data")
    case.fault(first, FAULT_HOLD, ALL_ATTEMPTS, 1)
    case.read(first, 64)
    case.issue()
    case.command(WAIT_STAT, 0, STAT_REQUESTS, 1)
    for _ in range(16):
        case.command(CORE_RESET, 0, 0, 6, 0)
        case.wait_ready(timeout + READY_MARGIN)
    case.ring_read(node(0), EPOCH, EQUAL, 0)

    case.phase("read B after A's epoch has come round")
    case.command(PLANE_MARK)
    read = case.read(second, 64)
    case.issue()
    case.wait_done(read)
    case.wait_idle()
    case.command(PLANE_CHECK, 0, STAT_OLD, 1, 1)
    case.ring_read(node(0), STALE_DROPS, EQUAL, 1)
    case.ring_read(node(0), GAP_EVENTS, EQUAL, 0)
    case.ring_read(node(0), TIMEOUT_EVENTS, EQUAL, 0)
    case.set_enable(0b1111)
    return case


def alias_sequence():
    case = Case("alias_sequence", 0x0000_00E0_0000_0000)
    held_request = 100
    wrapped = held_request + SEQUENCE_SPAN
    case.power_up()
    case.ring_write(TOP, RETRY_LIMIT, 0)
    case.set_enable(0b0001)
    case.ring_write(node(0), TIMEOUT, 30)
    case.rtt(cycles_ps(12), 0)

    # Request 100's response is held until the request whose sequence has
    # the same low 16 bits goes out, and is then delivered ahead of its own.
    case.phase("100 reads answered, the next one held")
    for _ in range(held_request):
        case.fresh_read(16)
    held = case.fresh(16)
    case.fault(held, FAULT_HOLD, ALL_ATTEMPTS, wrapped)
    read = case.read(held, 16)
    case.issue()
    case.wait_done(read)

    # The reads in between are answered, which lets one plane take a request
    # every third cycle. Lost ones would take half as long again, because
    # each ends through a timeout and the reissue's error path.
    case.phase("65,535 reads answered")
    count = wrapped - held_request - 1
    _, last = case.series(case.fresh(16 * count), count)
    case.issue()
    case.wait_done(last, 6 * count)

    case.phase("request 65,636, sequence 100 in its low bits")
    case.command(PLANE_MARK)
    read = case.fresh_read(16)
    case.issue()
    case.wait_done(read)
    case.wait_idle()
    case.command(PLANE_CHECK, 0, STAT_LATE, 1, 1)
    case.ring_read(node(0), STALE_DROPS, EQUAL, 1)
    case.ring_read(node(0), GAP_EVENTS, EQUAL, 0)
    case.ring_read(node(0), TIMEOUT_EVENTS, EQUAL, 1)
    case.ring_read(node(0), CRC_ERRORS, EQUAL, 0)

    case.phase("both resets restart the sequence at 0")
    case.power_up()
    case.full_reads(2, 1024)
    case.issue()
    case.wait_idle()
    return case


def cost_unit(weights, enable):
    """The sprayer's cost unit: the smallest weight in use, or a sixteenth of the largest if that is more."""
    used = [weight for plane, weight in enumerate(weights) if enable >> plane & 1 and weight]
    return max(min(used), -(-max(used) // 16))


def spray_run_limit(weights, enable):
    """Most full packets that one plane can take in a row, or 0 when it is the only plane in use.

    A visit starts with less than a full packet's deficit left over and adds the quantum of 17 W,
    so it pays for at most ceil(W / unit) full packets of 17 units, which the unit's sixteenth
    rule holds to 16. A plane whose quantum pays less than a full packet still sends once in
    every ceil(unit / W) of its visits, which ends the runs of the others.
    """
    used = {plane: weight for plane, weight in enumerate(weights) if enable >> plane & 1 and weight}
    if len(used) < 2:
        return 0
    unit = cost_unit(weights, enable)
    limit = 0
    for plane, weight in used.items():
        visits = min(-(-unit // other) for peer, other in used.items() if peer != plane)
        limit = max(limit, -(-weight // unit) * visits)
    return limit


# With a slot free, the splitter's packet leaves once the turn reaches a plane
# that can pay for it: at most four advances of one cycle, and two cycles for
# that plane's request register to empty. A new read reaches a plane port five
# register edges after the host port, so its packet shows there within 11
# cycles. The limit leaves a few cycles for the bench's sampling.
SPLITTER_WAIT_LIMIT = 16


def weight_change():
    case = Case("weight_change", 0x0000_00F0_0000_0000)
    count = 1600
    case.power_up()
    case.rtt(cycles_ps(100))
    case.set_weights([255] * 4)

    # Reads of one full packet each keep a packet in the splitter, and the
    # weights change while it waits. Each change moves the cost unit. The
    # watch starts again once the write has reached the core, since the bench
    # waits 10 ring and 6 core cycles after the response, beyond the
    # interface's 8 and 4.
    case.phase("full packets at weights 255")
    first, _ = case.series(case.fresh(256 * count), count, 256, 256)
    case.issue()
    case.wait_accept(first + 150)
    case.spray_watch(SPLITTER_WAIT_LIMIT)
    # Single writes move the unit between 255 and 16. Writes to all four
    # nodes back to back move it between 255 and 1. Plane 0's write lands
    # first, so from 255, 0, 0, 0 no plane is eligible for a moment, and the
    # waiting packet, costed at 17 x 255, cannot leave before the new unit.
    steps = [
        ("plane 0 to 1, unit 255 to 16", [1, 255, 255, 255], 400),
        ("plane 0 back to 255, unit 16 to 255", [255, 255, 255, 255], 700),
        ("all planes to 1, unit 255 to 1", [1, 1, 1, 1], 900),
        ("plane 0 alone at 255, unit 1 to 255", [255, 0, 0, 0], 1100),
        ("planes 1 to 3 at 1, unit 255 to 1", [0, 1, 1, 1], 1160),
        ("reset weights, unit 1 to 17", [17, 17, 17, 17], 1360),
    ]
    for text, weights, accepted in steps:
        case.wait_accept(first + accepted)
        case.phase(text)
        case.spray_watch()
        changed = [plane for plane in range(4) if weights[plane] != case.weights[plane]]
        if len(changed) == 1:
            case.set_weight(changed[0], weights[changed[0]])
        else:
            case.set_weights(weights)
        case.spray_watch(SPLITTER_WAIT_LIMIT)
    case.wait_idle()
    case.spray_watch()
    return case


CASES = {
    "workload": workload,
    "latency": latency,
    "errors": errors,
    "planes": planes,
    "backpressure": backpressure,
    "reads": reads,
    "window": window,
    "core_reset": core_reset,
    "ring_reset": ring_reset,
    "mixed": mixed,
    "ready_without_credit": ready_without_credit,
    "small_weights": small_weights,
    "alias_epoch": alias_epoch,
    "alias_sequence": alias_sequence,
    "weight_change": weight_change,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    parser.add_argument("--weights", help="write only workload_weights, at these four weights (for example 1,2,3,4)")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    arguments = parser.parse_args()
    self_test()
    os.makedirs(arguments.out, exist_ok=True)
    if arguments.weights:
        weights = [int(weight) for weight in arguments.weights.split(",")]
        if len(weights) != 4 or not all(0 <= weight <= 255 for weight in weights):
            parser.error("--weights takes four weights from 0 to 255")
        commands, read_count, word_count, fault_count = weighted_workload(weights).write(arguments.out)
        print(f"workload_weights: {commands} commands, {read_count} reads, {word_count} host words")
        return
    for name in arguments.names or CASES:
        case = CASES[name]()
        commands, read_count, word_count, fault_count = case.write(arguments.out)
        print(f"{case.name}: {commands} commands, {read_count} reads, {word_count} host words, {fault_count} faults")


if __name__ == "__main__":
    main()
