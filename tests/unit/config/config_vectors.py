#!/usr/bin/env python3
# ============================================================================
# config_vectors.py    Random configuration words and the model's parser state
# ============================================================================
"""Usage: python3 tests/unit/config/config_vectors.py OUTDIR [seed]

stimulus.hex, one word per line: {reset before, locked, complete, live, first, last, data}
expected.hex, the parser state after the word: {registers, count, open, dropped, discarded,
write, address, data}
"""

import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3]))
from model.config import TABLE, Parser  # noqa: E402

MASKS = (0x000000FF, 0xFFFFFF0F, 0x0000FFFF, 0x0FFF0007)


def random_word(rng):
    """A word that is often a plausible packet word and sometimes a broken one."""
    choice = rng.random()
    if choice < 0.12:
        kind = rng.choice((1, 1, 2, 2, 0, 3, 15))
        address = rng.choice((0, 1, 2, 3, 4, 255, 254))
        return (kind << 28) | address, 3, int(rng.random() < 0.1)
    data = rng.getrandbits(32)
    last = int(rng.random() < 0.15)
    first = rng.random() < 0.03
    return data, 3 if first else 1, last


def main():
    out = pathlib.Path(sys.argv[1])
    rng = random.Random(int(sys.argv[2]) if len(sys.argv) > 2 else 1)
    parser = Parser()
    stimulus, expected = [], []
    dropped = discarded = 0
    table_count = 0
    tally = {}
    for index in range(6000):
        reset = index > 0 and rng.random() < 0.003
        if reset:
            parser = Parser()
            dropped = discarded = 0
            table_count = 0
        data, user, last = random_word(rng)
        locked = rng.random() < 0.4
        complete = locked and rng.random() < 0.5
        live = int(rng.random() < 0.3)
        # a header that waits is accepted once the lock ends
        body_of_table = parser.state == TABLE and not user & 2
        before = len(parser.pending)
        events = parser.word(data, user, last, lambda: (locked, complete, live))
        write = address = written = 0
        if body_of_table and before < 256:
            write, address, written = 1, before, data
        for event in events + (["reset"] if reset else []):
            tally[event] = tally.get(event, 0) + 1
        dropped += events.count("drop")
        discarded += events.count("table_discard")
        if "table_end" in events or "table_cut" in events:
            table_count = len(parser.table)
        registers = 0
        for number, (value, mask) in enumerate(zip(parser.registers, MASKS)):
            registers |= (value & mask) << (32 * number)
        stimulus.append((int(reset) << 37) | (int(locked) << 36) | (int(complete) << 35) | (live << 34)
                        | ((user >> 1) << 33) | (last << 32) | data)
        expected.append((registers << 100) | (table_count << 91) | (int(parser.table_open()) << 90)
                        | ((dropped & 0xFFFF) << 74) | ((discarded & 0xFFFF) << 58) | (write << 57)
                        | (address << 49) | (written << 17))
    (out / "config_stimulus.hex").write_text("%x\n" % len(stimulus) + "".join("%x\n" % v for v in stimulus))
    print("events: " + ", ".join("%s %d" % item for item in sorted(tally.items())))
    (out / "config_expected.hex").write_text("".join("%x\n" % v for v in expected))


if __name__ == "__main__":
    main()
