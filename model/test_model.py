import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import asm
from asm import Program, load, store, operand_a, operand_b, simd, writeback, loop, jump, halt
from rawang_model import (Dsp, REG_CTRL, REG_IN_BASE, REG_IN_LEN, REG_IN_HIST, REG_IN_COUNT,
                          CTRL_START, split_lanes, join_lanes, relative_address, write_back_value)


def run(program, rows):
    dsp = Dsp()
    for addr, value in program.image().items():
        dsp.cstore[addr] = value
    for row, words in rows.items():
        dsp.spad[row] = [split_lanes(word) for word in words]
    dsp.host_write(REG_CTRL, CTRL_START)
    assert not dsp.running
    return dsp


def signed_lanes(lanes):
    return [lane - 0x10000 if lane & 0x8000 else lane for lane in lanes]


def test_write_back_example():
    assert write_back_value(0x00_0001_8000, 16, rnd=True, sat=False) == 2
    assert write_back_value(0x7F_FFFF_FFFF, 17, rnd=False, sat=False) == 0xFFFF
    assert write_back_value(0x7F_FFFF_FFFF, 17, rnd=False, sat=True) == 0x7FFF

    # Half up: -2.5 rounds to -2, 1.25 to 1
    assert write_back_value(-10, 2, rnd=True, sat=False) == 0xFFFE
    assert write_back_value(5, 2, rnd=True, sat=False) == 1


def test_relative_word_example():
    assert relative_address(5, True, 6, pair=True) == 3
    assert relative_address(5, True, 6, pair=False) == 11


def test_fir_window_offsets():
    samples = list(range(100, 116))
    ones = join_lanes([1] * 8)
    rows = {0: [join_lanes(samples[:8]), join_lanes(samples[8:]), ones, 0]}
    program = Program()
    program.emit(load(0, row=0))
    program.emit(operand_a(0), operand_b(2))
    for tap in range(1, 9):
        program.emit(operand_a(1) if tap == 1 else {}, simd(asm.MUL, offset=8 - tap),
                     writeback(asm.vwr_word(1, tap % 4)))
        program.emit(store(1, row=10 + tap))
    program.emit(halt())
    dsp = run(program, rows)
    for tap in range(1, 9):
        result = signed_lanes(dsp.spad[10 + tap][tap % 4])
        assert result == [samples[8 - tap + lane] for lane in range(8)]


def test_complex_mac_and_conjugate():
    a = [3, 4, -2, 5, 7, -1, 0, 2]
    b = [1, 2, 6, -3, -5, 4, 2, 2]
    rows = {0: [join_lanes([v & 0xFFFF for v in a]), join_lanes([v & 0xFFFF for v in b]), 0, 0]}
    program = Program()
    program.emit(load(0, row=0))
    program.emit(operand_a(0))
    program.emit(operand_a(0), operand_b(1), simd(asm.MUL, acc=0, iq=asm.IQ_A))
    program.emit(simd(asm.MAC, acc=0, iq=asm.IQ_B), writeback(2))
    program.emit(simd(asm.MUL, acc=1, iq=asm.IQ_A))
    program.emit(simd(asm.MAC, acc=1, iq=asm.IQ_BC), writeback(3))
    program.emit(store(0, row=1), halt())
    dsp = run(program, rows)
    product = signed_lanes(dsp.spad[1][2])
    conjugate = signed_lanes(dsp.spad[1][3])
    for pair in range(4):
        x = complex(a[2 * pair], a[2 * pair + 1])
        y = complex(b[2 * pair], b[2 * pair + 1])
        assert complex(product[2 * pair], product[2 * pair + 1]) == x * y
        assert complex(conjugate[2 * pair], conjugate[2 * pair + 1]) == x * y.conjugate()


def test_shared_loop_ends_cost_nothing():
    program = Program()
    program.emit(loop(0, 1, 6, 3))
    program.emit(loop(1, 2, 6, 2), asm.add_sreg(0, 1))
    program.emit(loop(2, 3, 6, 2), asm.add_sreg(1, 1))
    program.emit(loop(3, 4, 6, 3), asm.add_sreg(2, 1))
    program.emit(asm.add_sreg(3, 1))
    program.emit()
    program.emit(asm.add_sreg(4, 1))
    program.emit(halt())
    dsp = run(program, {})
    assert dsp.sreg[:5] == [3, 6, 12, 36, 36]
    assert dsp.perf["cycles"] == 2 + dsp.perf["words"]
    assert dsp.perf["words"] == 1 + 3 + 6 + 12 + 3 * 36 + 1


def test_split_examples_and_perf_identity():
    program = Program()
    program.emit(load(2, row=0))
    program.emit(load(1, row=0))
    program.emit(store(2, row=1), operand_a(8), operand_b(9))
    program.emit(store(1, row=2), operand_a(4), operand_b(8), simd(asm.MUL))
    program.emit(jump(6))
    program.emit()
    program.emit(simd(asm.MAC), writeback(12))
    program.emit(store(3, row=3), halt())
    dsp = run(program, {0: [1, 2, 3, 4]})
    perf = dsp.perf
    # Store of VWR 2 waits one cycle for its load, the store of VWR 3 five for the write-back
    assert perf["stall_split"] == 2 + 1
    assert perf["stall_vwr"] == 1 + 5
    assert perf["cycles"] == 2 + perf["words"] + perf["stall_vwr"] + perf["stall_split"] + 2


def stream_rows(count):
    return [[split_lanes(join_lanes([16 * row + word] * 8)) for word in range(4)]
            for row in range(count)]


def test_history_depth_example():
    # IN_LEN 4, IN_HIST 2: the third pop keeps stream rows 1 and 2, and row 4 replaces row 0
    rows = stream_rows(8)
    program = Program()
    for _ in range(2):
        program.emit(load(0, ring=True))
    program.emit(load(0, ring=True), halt())
    dsp = Dsp()
    for addr, value in program.image().items():
        dsp.cstore[addr] = value
    dsp.host_write(REG_IN_BASE, 40)
    dsp.host_write(REG_IN_HIST, 2)
    dsp.host_write(REG_IN_LEN, 4)
    dsp.feed_input([join_lanes(word) for row in rows for word in row])
    dsp.host_write(REG_CTRL, CTRL_START)
    assert dsp.host_read(REG_IN_COUNT)[1] == 2
    assert [dsp.spad[40 + slot] for slot in range(4)] == [rows[4], rows[1], rows[2], rows[3]]


def test_history_write_opens_room():
    rows = stream_rows(3)
    dsp = Dsp()
    dsp.host_write(REG_IN_BASE, 8)
    dsp.host_write(REG_IN_HIST, 3)
    dsp.host_write(REG_IN_LEN, 4)
    dsp.feed_input([join_lanes(word) for row in rows for word in row])
    assert dsp.in_count == 1
    dsp.host_write(REG_IN_HIST, 1)
    assert dsp.in_count == 3
    assert dsp.spad[8:11] == rows
