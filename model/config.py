# ============================================================================
# config.py    Configuration packets, registers and allocation table
# ============================================================================
"""Configuration parser of the block: register writes and allocation table packets."""

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------
CONTROL, DETECT, SKIP, BINS = 0, 1, 2, 3
REGISTER_RESET = (0x00000002, 0x00040005, 0x00000000, 0x00010001)

KIND_REGISTER = 1
KIND_TABLE = 2
TABLE_ENTRIES = 256


class Settings:
    """Fields of one register set (the acquisition copy of a burst)."""

    def __init__(self, registers):
        control, detect, skip, bins = registers
        self.registers = tuple(registers)
        self.live = control & 1
        self.enable = (control >> 1) & 1
        self.format = (control >> 2) & 3
        self.primary = (control >> 4) & 15
        self.threshold = detect & 15
        self.power_min = (detect >> 8) & 0xFFFFFF
        self.skip = skip & 0xFFFF
        bins_field = bins & 7
        self.bins = 1 if bins_field == 0 else 6 if bins_field == 7 else bins_field
        self.bin_symbols = ((bins >> 16) & 0xFFF) or 1

    def bin_of(self, symbol):
        return min(symbol // self.bin_symbols, self.bins - 1)


class Entry:
    __slots__ = ("start", "length", "station")

    def __init__(self, word):
        self.start = word & 0xFFF
        self.length = (word >> 12) & 0xFFF
        self.station = (word >> 24) & 0xFF

    def word(self):
        return (self.station << 24) | (self.length << 12) | self.start


def register_packet(first_address, values):
    """Words (tdata, tuser, tlast) of a register packet."""
    words = [((KIND_REGISTER << 28) | (first_address & 0xFF), 3, 0)]
    words += [(value & 0xFFFFFFFF, 1, 0) for value in values]
    return _close(words)


def table_packet(entries):
    """Words of a table packet; entries are (start, length, station)."""
    words = [(KIND_TABLE << 28, 3, 0)]
    words += [(((station & 0xFF) << 24) | ((length & 0xFFF) << 12) | (start & 0xFFF), 1, 0)
              for start, length, station in entries]
    return _close(words)


def _close(words):
    data, user, _ = words[-1]
    words[-1] = (data, user, 1)
    return words


# ----------------------------------------------------------------------------
# Parser
# ----------------------------------------------------------------------------
IDLE, REGISTER, TABLE, TABLE_DISCARD, UNKNOWN_DISCARD = range(5)


class Parser:
    """Packet parser; lock_state() gives (locked, input complete, LIVE) at a table header."""

    def __init__(self):
        self.registers = list(REGISTER_RESET)
        self.state = IDLE
        self.address = 0
        self.table = []
        self.pending = []
        self.dropped_words = 0
        self.discarded_tables = 0
        self.accepted_tables = 0
        self.log = []

    def table_open(self):
        return self.state == TABLE

    def settings(self):
        return Settings(self.registers)

    def _end_table(self):
        self.table = self.pending[:TABLE_ENTRIES]
        self.pending = []
        self.accepted_tables += 1

    def word(self, data, user, last, lock_state=None):
        """Process one configuration word; returns a list of event names."""
        events = []
        if user & 2:

            # first-word mark ends whatever packet is open
            if self.state == TABLE:
                self._end_table()
                events.append("table_cut")
            self.state = IDLE
            kind = (data >> 28) & 15
            if kind == KIND_REGISTER:
                self.state = REGISTER
                self.address = data & 0xFF
            elif kind == KIND_TABLE:
                locked, complete, live = lock_state() if lock_state else (False, False, 0)
                if not locked or (complete and not live):
                    self.state = TABLE
                    self.pending = []
                    events.append("table_wait" if locked else "table_accept")
                else:
                    self.state = TABLE_DISCARD
                    self.discarded_tables += 1
                    events.append("table_discard")
            else:
                self.state = UNKNOWN_DISCARD
                self.dropped_words += 1
                events.append("drop")
        else:

            # body words
            if self.state == REGISTER:
                if self.address < 4:
                    self.registers[self.address] = data
                    events.append("register")
                self.address += 1
            elif self.state == TABLE:
                if len(self.pending) < TABLE_ENTRIES:
                    self.pending.append(data)
            elif self.state == TABLE_DISCARD:
                pass
            else:
                self.dropped_words += 1
                events.append("drop")

        if last and self.state != IDLE:
            if self.state == TABLE:
                self._end_table()
                events.append("table_end")
            self.state = IDLE
        return events
