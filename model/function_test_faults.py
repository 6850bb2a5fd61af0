# =============================================================================
# function_test_faults.py   Stuck-at pins against the functional-input test
# =============================================================================

import argparse
import sys

LANE_BITS = 16


# -----------------------------------------------------------------------------
# Operations
# -----------------------------------------------------------------------------

def operations(words, lanes, masked, last_write=True):
    """Yield (kind, address, lane, value, expected lanes) in issue order.

    A write's lane is None for a whole word. A read carries the expected
    level of each 16-bit lane, and so does the last write, after which the
    read data output must still hold the word of the read before it.
    """
    for address in range(words):
        yield ("w", address, None, address & 1, None)

    for address in range(words):
        level = address & 1
        yield ("r", address, None, None, [level] * lanes)
        yield ("w", address, None, 1 - level, None)

    lane_writes = [(0, 0), (1, 0), (2, 0), (3, 0)]
    if last_write:
        lane_writes.append((1, 1))
    for address in range(words):
        level = address & 1
        current = [1 - level] * lanes
        yield ("r", address, None, None, list(current))
        for lane, inverted in lane_writes:
            value = level ^ inverted
            held = list(current) if inverted else None
            yield ("w", address, lane, value, held)
            if not masked:
                current = [value] * lanes
            elif lane < lanes:
                current[lane] = value
            yield ("r", address, None, None, list(current))


# -----------------------------------------------------------------------------
# Memory with one stuck pin
# -----------------------------------------------------------------------------

def word_of(lanes):
    word = 0
    for lane, level in enumerate(lanes):
        if level:
            word |= ((1 << LANE_BITS) - 1) << (LANE_BITS * lane)
    return word


def stuck(fault, pin, value):
    if fault is None or fault[0] != pin:
        return value
    _, bit, level = fault
    if level:
        return value | (1 << bit)
    return value & ~(1 << bit)


def failing_reads(memory, fault, last_write=True):
    """Run the test on a memory kind with one stuck pin; count failing reads."""
    kind, words, width = memory
    lanes = width // LANE_BITS
    masked = kind == "1p_masked"
    ones = (1 << width) - 1
    array = [0] * words
    dout = 0
    failures = 0

    for operation, address, lane, value, expected in operations(words, lanes, masked, last_write):
        write = operation == "w"
        if write:
            data = ones if value else 0
            if lane is None or not masked:
                mask = ones
            elif lane < lanes:
                mask = ((1 << LANE_BITS) - 1) << (LANE_BITS * lane)
            else:
                mask = 0
        else:
            data = 0 if expected[0] else ones
            mask = ones

        if kind == "2p":
            read_enable = stuck(fault, "A_MEN", int(not write))
            read_read = stuck(fault, "A_REN", int(not write))
            read_address = stuck(fault, "A_ADDR", 0 if write else address)
            write_enable = stuck(fault, "B_MEN", int(write))
            write_write = stuck(fault, "B_WEN", int(write))
            write_address = stuck(fault, "B_ADDR", address if write else 0)
            write_data = stuck(fault, "B_DIN", data if write else 0)
            if read_enable and read_read:
                dout = array[read_address]
            if write_enable and write_write:
                array[write_address] = write_data
        else:
            enable = stuck(fault, "MEN", 1)
            write_enable = stuck(fault, "WEN", int(write))
            read_enable = stuck(fault, "REN", int(not write))
            pin_address = stuck(fault, "ADDR", address)
            data = stuck(fault, "DIN", data)
            if masked:
                mask = stuck(fault, "BM", mask)
            if enable and write_enable:
                array[pin_address] = (array[pin_address] & ~mask) | (data & mask)
                if read_enable:
                    dout = array[pin_address]
            elif enable and read_enable:
                dout = array[pin_address]

        if expected is not None and dout != word_of(expected):
            failures += 1
    return failures


# -----------------------------------------------------------------------------
# Fault list and claim
# -----------------------------------------------------------------------------

MEMORIES = {
    "bank": ("1p_masked", 512, 64),
    "gain": ("1p", 256, 32),
    "energy": ("2p", 256, 32),
}


def pins(memory):
    kind, words, width = memory
    address_bits = (words - 1).bit_length()
    if kind == "2p":
        return [("A_MEN", 1), ("A_REN", 1), ("A_ADDR", address_bits),
                ("B_MEN", 1), ("B_WEN", 1), ("B_ADDR", address_bits), ("B_DIN", width)]
    listed = [("MEN", 1), ("WEN", 1), ("REN", 1), ("ADDR", address_bits), ("DIN", width)]
    if kind == "1p_masked":
        listed.append(("BM", width))
    return listed


# An enable held high, or a two-port memory's read or write enable held high,
# changes nothing while the other controls of its port are low, so the
# interface specification does not claim these.
UNCLAIMED = {("MEN", 1), ("A_MEN", 1), ("A_REN", 1), ("B_MEN", 1), ("B_WEN", 1)}


def main():
    parser = argparse.ArgumentParser(description="Stuck-at pins against the functional-input test")
    parser.add_argument("--without-last-write", action="store_true",
                        help="leave out w1 not D of the third element")
    arguments = parser.parse_args()
    last_write = not arguments.without_last_write

    missed_claims = 0
    for name, memory in MEMORIES.items():
        if failing_reads(memory, None, last_write):
            print(f"{name}: the fault-free memory fails the test")
            missed_claims += 1
            continue
        found = 0
        missed = []
        for pin, bits in pins(memory):
            for bit in range(bits):
                for level in (0, 1):
                    if failing_reads(memory, (pin, bit, level), last_write):
                        found += 1
                    elif (pin, level) not in UNCLAIMED:
                        missed.append(f"{pin}[{bit}] stuck at {level}")
        print(f"{name}: {found} stuck-at faults found, {len(missed)} claimed faults missed")
        for fault in missed[:8]:
            print(f"  missed {fault}")
        missed_claims += len(missed)

    if missed_claims:
        print(f"FAIL: {missed_claims} claimed faults missed")
        return 1
    print("PASS: every claimed stuck-at fault is found")
    return 0


if __name__ == "__main__":
    sys.exit(main())
