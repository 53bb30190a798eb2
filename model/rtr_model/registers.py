ID_VALUE = 0x52545202

OKAY = 0
SLVERR = 2

ID = 0x0000
CTRL = 0x0004
IRQ_STATUS = 0x0008
IRQ_ENABLE = 0x000C
TBL_CMD = 0x0010
LINK = 0x0014
RING_START = 0x0100
RING_STRIDE = 0x20
COUNTER_START = 0x0200
COUNTER_STRIDE = 0x20
TABLE_START = 0x1000
TABLE_END = 0x1FFF

RING_FIELDS = ("RING_BASE", "RING_SIZE", "RING_HEAD", "RING_TAIL", "RING_CTRL", "RING_DROPS")
READ_ONLY = ("ID", "LINK", "RING_TAIL")
COUNTER_NAMES = ("frame_ok", "crc_err", "code_err", "abort", "oversize", "no_route", "lost", "line_err")
COUNTER_MAX = 0xFFFF
DISCARD_OUTCOMES = ("crc_err", "code_err", "abort", "oversize", "no_route")


def ring_address(destination, field):
    return RING_START + RING_STRIDE * destination + 4 * RING_FIELDS.index(field)


def counter_address(lane, name):
    return COUNTER_START + COUNTER_STRIDE * lane + 4 * COUNTER_NAMES.index(name)


def table_address(partition, entry):
    return TABLE_START | partition << 10 | entry << 2


def decode_address(address):
    """Name the register at an AXI address, or None when it is unmapped."""
    address &= 0x1FFC
    if address in (ID, CTRL, IRQ_STATUS, IRQ_ENABLE, TBL_CMD, LINK):
        return ({ID: "ID", CTRL: "CTRL", IRQ_STATUS: "IRQ_STATUS", IRQ_ENABLE: "IRQ_ENABLE",
                 TBL_CMD: "TBL_CMD", LINK: "LINK"}[address],)
    if TABLE_START <= address <= TABLE_END:
        return ("TABLE", address >> 10 & 0x3, address >> 2 & 0xFF)

    offset = address - RING_START
    if 0 <= offset < 4 * RING_STRIDE and offset % RING_STRIDE < 4 * len(RING_FIELDS):
        return (RING_FIELDS[offset % RING_STRIDE // 4], offset // RING_STRIDE)

    offset = address - COUNTER_START
    if 0 <= offset < 4 * COUNTER_STRIDE and offset % COUNTER_STRIDE < 4 * len(COUNTER_NAMES):
        return ("COUNTER", offset // COUNTER_STRIDE, COUNTER_NAMES[offset % COUNTER_STRIDE // 4])
    return None


class Counters:
    def __init__(self, lanes=4):
        self.values = [dict.fromkeys(COUNTER_NAMES, 0) for _ in range(lanes)]

    def reset(self):
        for lane in self.values:
            for name in lane:
                lane[name] = 0

    def count(self, lane, name):
        self.values[lane][name] = min(self.values[lane][name] + 1, COUNTER_MAX)

    def clear(self, lane, name):
        self.values[lane][name] = 0

    def read(self, lane, name):
        return self.values[lane][name]


class InterruptRegisters:
    def __init__(self):
        self.reset()

    def reset(self):
        self.status = 0
        self.enable = 0

    def set(self, bit):
        self.status |= 1 << bit

    def clear(self, mask):
        self.status &= ~mask & 0xFF

    @property
    def irq(self):
        return bool(self.status & self.enable)
