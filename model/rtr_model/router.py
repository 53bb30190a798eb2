from collections import deque, namedtuple
from dataclasses import dataclass

from . import secded
from .arbiter import OutputArbiter
from .credits import LANE_CREDITS, CreditAccount
from .framing import (ABORTED, CRC_ERR, GOOD, HEADER_BYTES, OVERSIZE, CountSet, Frame, FrameEnd, FrameStart,
                      LaneReceiver, LineError, frame_cost, parse_header, unpack_body)
from .registers import (DISCARD_OUTCOMES, ID_VALUE, OKAY, READ_ONLY, SLVERR, TBL_CMD, Counters,
                        InterruptRegisters, decode_address, ring_address, table_address)
from .ring import RingQueue
from .route_table import VALID, RouteTable

LANES = 4
OUTPUTS = 4

Event = namedtuple("Event", "lane name")
MemoryWrite = namedtuple("MemoryWrite", "destination address data")
RingFrame = namedtuple("RingFrame", "offset header payload")


@dataclass
class Transfer:
    lane: int
    frame: Frame
    words: list
    index: int = 0


class OutputPort:
    def __init__(self):
        self.ring = RingQueue()
        self.arbiter = OutputArbiter()
        self.transfer = None


class RouterModel:
    def __init__(self):
        self.receivers = [LaneReceiver() for _ in range(LANES)]
        self.accounts = [CreditAccount() for _ in range(LANES)]
        self.tables = [RouteTable() for _ in range(LANES)]
        self.crosspoints = [[deque() for _ in range(OUTPUTS)] for _ in range(LANES)]
        self.outputs = [OutputPort() for _ in range(OUTPUTS)]
        self.ctrl = 0
        self.counters = Counters(LANES)
        self.interrupts = InterruptRegisters()
        self.memory = {}
        self.writes = []
        self.events = []

    # LANE INPUT

    def receive(self, lane, codes):
        for event in self.receivers[lane].receive(codes):
            self._lane_event(lane, event)

    def receive_pairs(self, lane, pairs):
        for event in self.receivers[lane].receive_pairs(pairs):
            self._lane_event(lane, event)

    def _lane_event(self, lane, event):
        # A transmitter starts no frame before it sees the link high, so a SOF
        # shows that it has restarted its count.
        if isinstance(event, FrameStart):
            self.accounts[lane].transmitter_saw_link()
        elif isinstance(event, LineError):
            self._count(lane, "line_err")
        elif isinstance(event, CountSet):
            _, lost = self.accounts[lane].count_set(event.count)
            if lost:
                self._count(lane, "lost")
        elif isinstance(event, FrameEnd):
            self._frame_end(lane, event)

    def _count(self, lane, name):
        self.counters.count(lane, name)
        self.events.append(Event(lane, name))
        if name in DISCARD_OUTCOMES:
            self.interrupts.set(4 + lane)

    def _frame_end(self, lane, event):
        outcome = event.outcome
        if outcome in (GOOD, CRC_ERR) and self._finds_no_block(lane, event):
            outcome = OVERSIZE
        if outcome != GOOD:
            self._count(lane, outcome)
            return

        frame = event.frame()
        account = self.accounts[lane]
        _, lost = account.trusted_count(frame.count)
        if lost:
            self._count(lane, "lost")
        account.good_frame(frame.cost)

        destination = self.tables[lane].lookup(frame.address)
        if destination is None:
            account.give_back(frame.cost)
            self._count(lane, "no_route")
            return

        self.crosspoints[lane][destination].append(frame)
        self._count(lane, "frame_ok")

    def _blocks_in_crosspoint(self, lane, destination):
        return sum(frame.cost for frame in self.crosspoints[lane][destination])

    def _finds_no_block(self, lane, event):
        """Whether a frame routed to a crosspoint finds too few free blocks there."""
        if event.length < HEADER_BYTES:
            return False
        cost = frame_cost(event.length)

        # Look the route up only when some crosspoint is short of room, so that
        # a corrupted address of a bad frame reaches an unwritten entry only
        # when the outcome depends on it.
        if all(self._blocks_in_crosspoint(lane, destination) + cost <= LANE_CREDITS
               for destination in range(OUTPUTS)):
            return False
        destination = self.tables[lane].lookup(event.data[0])
        return destination is not None and self._blocks_in_crosspoint(lane, destination) + cost > LANE_CREDITS

    # CREDITS AND LINK

    def rx_credit(self, lane):
        return self.accounts[lane].rx_credit

    def link(self, lane):
        return self.accounts[lane].link

    def transmitter_saw_link(self, lane):
        """Mark the point in the lane input where the transmitter saw the link high."""
        self.accounts[lane].transmitter_saw_link()

    def blocks_held(self, lane):
        return sum(self._blocks_in_crosspoint(lane, destination) for destination in range(OUTPUTS))

    def _update_link(self, lane):
        account = self.accounts[lane]
        if not account.link and self.blocks_held(lane) == 0:
            account.link_up()

    # OUTPUTS

    def step(self, destination):
        """Write one word of output D if it can, return whether it did."""
        port = self.outputs[destination]
        ring = port.ring
        if not ring.enable or not ring.has_room():
            return False

        if port.transfer is None:
            requests = [bool(self.crosspoints[lane][destination]) for lane in range(LANES)]
            lane = port.arbiter.choose(requests, bool(self.ctrl >> destination & 1))
            if lane is None:
                return False
            frame = self.crosspoints[lane][destination][0]
            port.transfer = Transfer(lane, frame, frame.memory_words(lane))

        transfer = port.transfer
        address = ring.address()
        data = secded.encode(transfer.words[transfer.index])
        self.memory[address] = data
        self.writes.append(MemoryWrite(destination, address, data))
        ring.advance()
        transfer.index += 1

        if transfer.index == len(transfer.words):
            ring.tail = ring.pointer
            self.interrupts.set(destination)
            self._release(destination)
        return True

    def run(self, destinations=range(OUTPUTS), cycles=None):
        """Step the outputs until they stall, or for a number of cycles."""
        cycle = 0
        progress = True
        while progress and (cycles is None or cycle < cycles):
            progress = False
            for destination in destinations:
                progress |= self.step(destination)
            cycle += 1

    def _release(self, destination):
        port = self.outputs[destination]
        transfer = port.transfer
        self.crosspoints[transfer.lane][destination].popleft()
        port.transfer = None
        self.accounts[transfer.lane].give_back(transfer.frame.cost)
        self._update_link(transfer.lane)

    def _set_enable(self, destination, enable, by_reset=False):
        port = self.outputs[destination]
        if enable and not port.ring.enable:
            port.ring.start()
        elif not enable and port.ring.enable:
            port.ring.enable = False
            if port.transfer is not None:
                if not by_reset:
                    port.ring.count_drop()
                self._release(destination)

    def read_ring(self, destination, start, end):
        """Parse the frames between two ring offsets, checking every word."""
        ring = self.outputs[destination].ring
        frames = []
        offset = start
        while offset != end:
            header = parse_header(self._read_word(ring, offset))
            words = []
            for index in range((header.payload_length + 3) // 4):
                words.append(self._read_word(ring, (offset + 1 + index) % ring.size))
            frames.append(RingFrame(offset, header, unpack_body(words, header.payload_length)))
            offset = (offset + 1 + len(words)) % ring.size
        return frames

    def _read_word(self, ring, offset):
        data, status, _ = secded.decode(self.memory[ring.base + offset])
        if status != secded.NO_ERROR:
            raise AssertionError("word at 0x%x: %s" % (ring.base + offset, status))
        return data

    # RESETS

    def reset(self, core=False, cfg=False, lanes=()):
        """Apply one reset pulse with the given resets asserted together."""
        # Frames cut by a lane reset
        if not core:
            for lane in lanes:
                if self.receivers[lane].framer.header_received:
                    self._count(lane, ABORTED)

        if core:
            for lane in range(LANES):
                for queue in self.crosspoints[lane]:
                    queue.clear()
                self.receivers[lane].framer.drop()
                self.accounts[lane].link_down()
            for port in self.outputs:
                port.transfer = None
                port.ring.core_reset()
                port.arbiter.reset()

        if cfg:
            for destination, port in enumerate(self.outputs):
                self._set_enable(destination, False, by_reset=True)
                port.ring.reset()
            self.ctrl = 0
            self.counters.reset()
            self.interrupts.reset()

        for table in self.tables:
            table.reset(core, cfg)

        for lane in lanes:
            self.receivers[lane].reset()
            self.accounts[lane].link_down()

        for lane in range(LANES):
            self._update_link(lane)

    # SOFTWARE SEQUENCES

    def program_table(self, partition, routes):
        """Write a whole shadow half from a map of address to destination and swap it in."""
        for entry in range(256):
            destination = routes.get(entry)
            data = 0 if destination is None else VALID | destination
            self.axi_write(table_address(partition, entry), data)
        self.axi_write(TBL_CMD, 1 << partition)

    def program_ring(self, destination, base, size, head=0):
        self.axi_write(ring_address(destination, "RING_CTRL"), 0)
        self.axi_write(ring_address(destination, "RING_BASE"), base)
        self.axi_write(ring_address(destination, "RING_SIZE"), size)
        self.axi_write(ring_address(destination, "RING_HEAD"), head)
        self.axi_write(ring_address(destination, "RING_CTRL"), 1)

    # REGISTERS

    @property
    def irq(self):
        return self.interrupts.irq

    def counter(self, lane, name):
        return self.counters.read(lane, name)

    def axi_write(self, address, data, strobe=0xF, counter_events=(), irq_events=()):
        """AXI write, with any counter or IRQ events of the same cycle."""
        for lane, name in counter_events:
            self._count(lane, name)
        response = self._write(address, data, strobe)
        for bit in irq_events:
            self.interrupts.set(bit)
        return response

    def axi_access(self, write, read):
        """A write and a read accepted in the same cycle."""
        read_result = self.axi_read(read)
        return self.axi_write(*write), read_result

    def _write(self, address, data, strobe):
        register = decode_address(address)
        if strobe & 0xF != 0xF or register is None or register[0] in READ_ONLY:
            return SLVERR
        name = register[0]

        if name == "CTRL":
            self.ctrl = data & 0xF
        elif name == "IRQ_STATUS":
            self.interrupts.clear(data & 0xFF)
        elif name == "IRQ_ENABLE":
            self.interrupts.enable = data & 0xFF
        elif name == "TBL_CMD":
            for partition in range(LANES):
                if data >> partition & 1:
                    self.tables[partition].swap()
        elif name == "TABLE":
            self.tables[register[1]].write(register[2], data)
        elif name == "COUNTER":
            self.counters.clear(register[1], register[2])
        elif name.startswith("RING_"):
            self._write_ring(name, register[1], data)
        return OKAY

    def _write_ring(self, name, destination, data):
        ring = self.outputs[destination].ring
        if name == "RING_BASE":
            ring.write_base(data)
        elif name == "RING_SIZE":
            ring.write_size(data)
        elif name == "RING_HEAD":
            ring.write_head(data)
        elif name == "RING_CTRL":
            self._set_enable(destination, bool(data & 1))
        elif name == "RING_DROPS":
            ring.drops = 0

    def axi_read(self, address):
        register = decode_address(address)
        if register is None:
            return 0, SLVERR
        name = register[0]

        if name == "ID":
            value = ID_VALUE
        elif name == "CTRL":
            value = self.ctrl
        elif name == "IRQ_STATUS":
            value = self.interrupts.status
        elif name == "IRQ_ENABLE":
            value = self.interrupts.enable
        elif name == "TBL_CMD":
            live = sum(table.live << index for index, table in enumerate(self.tables))
            valid = sum(table.valid << index for index, table in enumerate(self.tables))
            value = live | valid << 4
        elif name == "LINK":
            value = sum(self.link(lane) << lane for lane in range(LANES))
        elif name == "COUNTER":
            value = self.counters.read(register[1], register[2])
        elif name == "TABLE":
            value = 0
        else:
            ring = self.outputs[register[1]].ring
            value = {"RING_BASE": ring.base, "RING_SIZE": ring.size, "RING_HEAD": ring.head,
                     "RING_TAIL": ring.tail, "RING_CTRL": int(ring.enable),
                     "RING_DROPS": ring.drops}[name]
        return value, OKAY
