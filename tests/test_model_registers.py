import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import pytest

from rtr_model import LaneTransmitter, RouterModel
from rtr_model.framing import EOF, SOF
from rtr_model.registers import (CTRL, ID, IRQ_ENABLE, IRQ_STATUS, LINK, OKAY, RING_FIELDS, SLVERR, TBL_CMD,
                                 counter_address, decode_address, ring_address, table_address)


def test_reset_values():
    model = RouterModel()
    assert model.axi_read(ID) == (0x52545202, OKAY)
    for address in [CTRL, IRQ_STATUS, IRQ_ENABLE, TBL_CMD]:
        assert model.axi_read(address) == (0, OKAY)
    assert model.axi_read(LINK) == (0xF, OKAY)
    assert model.axi_read(counter_address(3, "line_err")) == (0, OKAY)


@pytest.mark.parametrize("address", [0x0018, 0x00FC, 0x0118, 0x011C, 0x0180, 0x0280, 0x0300, 0x0FFC])
def test_unmapped_addresses(address):
    model = RouterModel()
    assert decode_address(address) is None
    assert model.axi_read(address) == (0, SLVERR)
    assert model.axi_write(address, 0xFFFFFFFF) == SLVERR


def test_register_map():
    assert decode_address(0x0174) == ("RING_DROPS", 3)
    assert decode_address(0x0120) == ("RING_BASE", 1)
    assert decode_address(0x027C) == ("COUNTER", 3, "line_err")
    assert decode_address(0x0224) == ("COUNTER", 1, "crc_err")
    assert decode_address(0x1C08) == ("TABLE", 3, 2)
    assert decode_address(0x1FFC) == ("TABLE", 3, 255)


@pytest.mark.parametrize("strobe", [0x0, 0x1, 0x7, 0xE])
def test_partial_strobe_changes_nothing(strobe):
    model = RouterModel()
    assert model.axi_write(CTRL, 0xF, strobe) == SLVERR
    assert model.axi_write(table_address(0, 1), 0x8001, strobe) == SLVERR
    assert model.axi_write(TBL_CMD, 0x1, strobe) == SLVERR
    assert model.axi_read(CTRL)[0] == 0
    assert model.tables[0].halves[1][1] is None
    assert model.axi_read(TBL_CMD)[0] == 0


def test_read_only_and_table_reads():
    model = RouterModel()
    assert model.axi_write(ID, 0) == SLVERR
    assert model.axi_read(ID)[0] == 0x52545202
    assert model.axi_write(table_address(1, 7), 0x8003) == OKAY
    assert model.axi_read(table_address(1, 7)) == (0, OKAY)
    assert model.axi_write(ring_address(0, "RING_TAIL"), 5) == SLVERR
    assert model.axi_read(ring_address(0, "RING_TAIL"))[0] == 0


@pytest.mark.parametrize("low_bits", [1, 2, 3])
def test_address_bits_one_and_zero_ignored(low_bits):
    model = RouterModel()
    assert model.axi_write(CTRL + low_bits, 0x6) == OKAY
    assert model.axi_read(CTRL + low_bits) == (0x6, OKAY)
    assert model.axi_read(ID + low_bits) == (0x52545202, OKAY)
    assert model.axi_write(LINK + low_bits, 0x0) == SLVERR
    assert model.axi_write(ring_address(3, "RING_HEAD") + low_bits, 0x40) == OKAY
    assert model.axi_read(ring_address(3, "RING_HEAD"))[0] == 0x40
    assert model.axi_write(table_address(2, 9) + low_bits, 0x8001) == OKAY
    assert model.tables[2].halves[1][9] == 0x8001
    assert model.axi_read(0x0018 + low_bits) == (0, SLVERR)


READ_ONLY_ADDRESSES = [ID, LINK] + [ring_address(destination, "RING_TAIL") for destination in range(4)]


def test_writes_to_read_only_registers():
    model = RouterModel()
    model.program_table(1, {2: 0})
    model.receive(1, LaneTransmitter().frame(2, 0, bytes(8)))
    model.reset(lanes=[1])
    before = [model.axi_read(address)[0] for address in (ID, LINK, ring_address(0, "RING_TAIL"))]
    assert before == [0x52545202, 0b1101, 0]
    for address in (ID, LINK, ring_address(0, "RING_TAIL")):
        assert model.axi_write(address, 0xFFFFFFFF) == SLVERR
    after = [model.axi_read(address)[0] for address in (ID, LINK, ring_address(0, "RING_TAIL"))]
    assert after == before


def rings_with_tails():
    """Every ring enabled, and a frame written to each so that every tail is away from its head."""
    model = RouterModel()
    transmitter = LaneTransmitter()
    model.program_table(0, {destination: destination for destination in range(4)})
    for destination in range(4):
        model.program_ring(destination, 0x10000 * (destination + 1), 256, 16 * destination)
        model.receive(0, transmitter.frame(destination, destination, bytes(8 + 4 * destination)))
    model.run()
    return model


def test_rings_with_tails():
    model = rings_with_tails()
    tails = [model.axi_read(ring_address(destination, "RING_TAIL"))[0] for destination in range(4)]
    heads = [model.axi_read(ring_address(destination, "RING_HEAD"))[0] for destination in range(4)]
    assert all(tail != head for tail, head in zip(tails, heads))


@pytest.mark.parametrize("strobe", [0xF, 0x3, 0xC, 0x1, 0x0], ids=["F", "3", "C", "1", "0"])
@pytest.mark.parametrize("address", READ_ONLY_ADDRESSES, ids=["ID", "LINK"] + ["RING_TAIL%d" % d for d in range(4)])
def test_read_only_write_answered_slverr(address, strobe):
    model = rings_with_tails()

    # Lane 1's link stays low while its frame waits behind ring 3's cleared enable
    model.program_table(1, {9: 3})
    model.axi_write(ring_address(3, "RING_CTRL"), 0)
    model.receive(1, LaneTransmitter().frame(9, 0, bytes(8)))
    model.reset(lanes=[1])

    before = model.axi_read(address)
    assert before[1] == OKAY
    for data in (0xFFFFFFFF, ~before[0] & 0xFFFFFFFF, 0x0):
        assert model.axi_write(address, data, strobe) == SLVERR
        assert model.axi_read(address) == before
    if address == ID:
        assert before[0] == 0x52545202
    if address == LINK:
        assert before[0] == 0b1101


@pytest.mark.parametrize("destination", range(4))
def test_read_only_write_leaves_other_registers(destination):
    model = rings_with_tails()
    addresses = [ring_address(destination, name) for name in RING_FIELDS] + [ID, CTRL, IRQ_ENABLE, TBL_CMD, LINK]
    before = [model.axi_read(address) for address in addresses]
    for address in READ_ONLY_ADDRESSES:
        assert model.axi_write(address, 0x00FFFFFF) == SLVERR
    assert [model.axi_read(address) for address in addresses] == before


@pytest.mark.parametrize("destination", range(4))
def test_base_and_size_written_while_enabled(destination):
    model = rings_with_tails()
    base = model.axi_read(ring_address(destination, "RING_BASE"))[0]
    size = model.axi_read(ring_address(destination, "RING_SIZE"))[0]
    assert model.axi_write(ring_address(destination, "RING_BASE"), 0x123456) == OKAY
    assert model.axi_write(ring_address(destination, "RING_SIZE"), 0x300) == OKAY
    assert model.axi_read(ring_address(destination, "RING_BASE")) == (base, OKAY)
    assert model.axi_read(ring_address(destination, "RING_SIZE")) == (size, OKAY)

    assert model.axi_write(ring_address(destination, "RING_CTRL"), 0) == OKAY
    assert model.axi_write(ring_address(destination, "RING_BASE"), 0x123456) == OKAY
    assert model.axi_write(ring_address(destination, "RING_SIZE"), 0x300) == OKAY
    assert model.axi_read(ring_address(destination, "RING_BASE")) == (0x123456, OKAY)
    assert model.axi_read(ring_address(destination, "RING_SIZE")) == (0x300, OKAY)


def test_counters_take_consecutive_pulses():
    model = RouterModel()
    transmitter = LaneTransmitter()

    # Each SOF inside a frame ends it as a code error in the next symbol
    for _ in range(6):
        model.receive(0, transmitter.control(SOF))
    model.receive(0, transmitter.control(EOF))
    assert [event.name for event in model.events] == ["code_err"] * 5 + ["crc_err"]
    assert model.axi_read(counter_address(0, "code_err"))[0] == 5
    assert model.axi_read(counter_address(0, "crc_err"))[0] == 1


def test_field_widths():
    model = RouterModel()
    model.axi_write(CTRL, 0xFFFFFFFF)
    model.axi_write(IRQ_ENABLE, 0xFFFFFFFF)
    model.axi_write(ring_address(2, "RING_BASE"), 0xFFFFFFFF)
    assert model.axi_read(CTRL)[0] == 0xF
    assert model.axi_read(IRQ_ENABLE)[0] == 0xFF
    assert model.axi_read(ring_address(2, "RING_BASE"))[0] == 0xFFFFFF


def bad_frame(model, lane=0):
    transmitter = LaneTransmitter()
    data = bytearray(transmitter.frame_bytes(1, 0, bytes(8)))
    data[5] ^= 1
    model.receive(lane, transmitter.send(bytes(data)))


def test_counter_saturates_and_clears():
    model = RouterModel()
    model.counters.values[0]["crc_err"] = 0xFFFE
    bad_frame(model)
    bad_frame(model)
    assert model.axi_read(counter_address(0, "crc_err"))[0] == 0xFFFF
    assert model.axi_write(counter_address(0, "crc_err"), 0x1234) == OKAY
    assert model.axi_read(counter_address(0, "crc_err"))[0] == 0


def test_counter_clear_wins_over_event():
    model = RouterModel()
    bad_frame(model)
    model.axi_write(counter_address(0, "crc_err"), 0, counter_events=[(0, "crc_err")])
    assert model.counter(0, "crc_err") == 0


def test_irq_status_and_enable():
    model = RouterModel()
    bad_frame(model, lane=2)
    assert model.axi_read(IRQ_STATUS)[0] == 0x40
    assert not model.irq
    model.axi_write(IRQ_ENABLE, 0x40)
    assert model.irq

    model.axi_write(IRQ_STATUS, 0x40, irq_events=[6])
    assert model.axi_read(IRQ_STATUS)[0] == 0x40
    model.axi_write(IRQ_STATUS, 0x0F)
    assert model.axi_read(IRQ_STATUS)[0] == 0x40
    model.axi_write(IRQ_STATUS, 0x40)
    assert model.axi_read(IRQ_STATUS)[0] == 0
    assert not model.irq


def test_read_returns_value_before_write():
    model = RouterModel()
    model.axi_write(CTRL, 0x3)
    write_response, read_result = model.axi_access((CTRL, 0xC), CTRL)
    assert write_response == OKAY
    assert read_result == (0x3, OKAY)
    assert model.axi_read(CTRL)[0] == 0xC


def test_cfg_reset_scope():
    model = RouterModel()
    bad_frame(model)
    model.axi_write(CTRL, 0x5)
    model.axi_write(IRQ_ENABLE, 0xFF)
    model.reset(core=True)
    assert model.counter(0, "crc_err") == 1
    assert model.axi_read(CTRL)[0] == 0x5
    assert model.axi_read(IRQ_STATUS)[0] == 0x10

    model.reset(cfg=True)
    assert model.counter(0, "crc_err") == 0
    assert [model.axi_read(address)[0] for address in (CTRL, IRQ_STATUS, IRQ_ENABLE)] == [0, 0, 0]


def test_link_register():
    model = RouterModel()
    model.program_table(1, {2: 0})
    model.receive(1, LaneTransmitter().frame(2, 0, bytes(8)))
    model.reset(lanes=[1])
    assert model.axi_read(LINK)[0] == 0b1101
    model.program_ring(0, 0x1000, 256)
    model.run()
    assert model.axi_read(LINK)[0] == 0b1111


@pytest.mark.parametrize("outcome,irq_bit", [("frame_ok", None), ("crc_err", 4)])
def test_discard_interrupt(outcome, irq_bit):
    model = RouterModel()
    model.program_table(0, {1: 0})
    transmitter = LaneTransmitter()
    data = bytearray(transmitter.frame_bytes(1, 0, bytes(8)))
    if outcome == "crc_err":
        data[6] ^= 0x80
    model.receive(0, transmitter.send(bytes(data)))
    assert model.counter(0, outcome) == 1
    assert model.interrupts.status == (0 if irq_bit is None else 1 << irq_bit)
