"""Reference model of the Rawang-DSP control-word machine and its host view."""

from collections import deque

import asm

ROWS = 1024
WORDS_PER_ROW = 4
LANES_PER_WORD = 8
ACC_MAX = (1 << 39) - 1
ACC_MIN = -(1 << 39)
CYCLE_LIMIT = 2_000_000

OKAY = "OKAY"
ERROR = "ERROR"

REG_ID = 0x000
REG_CTRL = 0x004
REG_STATUS = 0x008
REG_START_PC = 0x00C
REG_PC = 0x010
REG_IN_BASE = 0x020
REG_IN_LEN = 0x024
REG_IN_HIST = 0x028
REG_IN_COUNT = 0x02C
REG_OUT_BASE = 0x030
REG_OUT_LEN = 0x034
REG_OUT_COUNT = 0x038
REG_AGU = 0x040
REG_PERF = 0x080
REG_PERF_CLEAR = 0x09C
REG_SREG = 0x0C0

CTRL_START = 1
CTRL_HALT = 2
CTRL_STEP = 4
CTRL_RESUME = 8

PERF_NAMES = ["cycles", "simd", "words", "stall_vwr", "stall_split", "stall_in", "stall_out"]
PERF_ADDR = {name: REG_PERF + 4 * index for index, name in enumerate(PERF_NAMES)}

CS_BASE = 0x1000
SPAD_BASE = 0x10000


class ModelError(Exception):
    """A program or host script that leaves the specified behaviour."""


def to_signed16(value):
    return value - 0x10000 if value & 0x8000 else value


def split_lanes(value):
    return tuple((value >> (16 * lane)) & 0xFFFF for lane in range(LANES_PER_WORD))


def join_lanes(lanes):
    value = 0
    for index, lane in enumerate(lanes):
        if lane is None:
            raise ModelError("undefined lane in a word that leaves the model")
        value |= (lane & 0xFFFF) << (16 * index)
    return value


def saturate40(value):
    return max(ACC_MIN, min(ACC_MAX, value))


def write_back_value(value, shift, rnd, sat):
    if rnd and shift > 0:
        result = (value + (1 << (shift - 1))) >> shift
    else:
        result = value >> shift
    if sat:
        result = max(-32768, min(32767, result))
    return result & 0xFFFF


def pair_operands(iq, index, a, b):
    if iq == asm.REAL:
        return a[index], b[index], 1
    if iq == asm.IQ_A:
        return a[index], b[index & ~1], 1
    if iq == asm.IQ_B:
        return a[index ^ 1], b[index | 1], -1 if index % 2 == 0 else 1
    return a[index ^ 1], b[index | 1], 1 if index % 2 == 0 else -1


def relative_address(field, rel, sreg_value, pair):
    if not rel:
        return field
    if pair:
        return (field & 8) | ((field + sreg_value) & 7)
    return (field + sreg_value) & 15


class Word:
    def __init__(self, value):
        if value is None:
            raise ModelError("fetch of an unwritten control word")
        if value & asm.RESERVED_MASK:
            raise ModelError("control word with reserved bits set")
        self.__dict__.update(asm.decode(value))
        if self.rt_op == 3:
            raise ModelError("reserved rt_op")


class Dsp:
    def __init__(self, lanes=8):
        if lanes not in (4, 8):
            raise ModelError("LANES must be 8 or 4")
        self.lanes = lanes

        # Memories and datapath state; None marks an undefined lane or word
        self.spad = [[(None,) * LANES_PER_WORD for _ in range(WORDS_PER_ROW)] for _ in range(ROWS)]
        self.cstore = [None] * 256
        self.vwr = [(None,) * LANES_PER_WORD for _ in range(16)]
        self.a_prev = (None,) * LANES_PER_WORD
        self.a_cur = (None,) * LANES_PER_WORD
        self.b = (None,) * LANES_PER_WORD
        self.acc = [[None] * lanes for _ in range(2)]

        # Registers
        self.sreg = [0] * 16
        self.agu_base = [0] * 4
        self.agu_stride = [0] * 4
        self.agu_len = [0] * 4
        self.agu_offset = [0] * 4
        self.start_pc = 0
        self.pc = 0
        self.in_base = self.in_len = self.in_hist = 0
        self.out_base = self.out_len = 0
        self.perf = dict.fromkeys(PERF_NAMES, 0)

        # Rings and streams
        self.in_rows = deque()
        self.in_partial = []
        self.in_write = self.in_read = self.in_count = 0
        self.out_write = self.out_read = self.out_count = 0
        self.out_beats = []
        self.push_cycles = []

        # Sequencer
        self.loops = [None] * 4
        self.running = False
        self.blocked = False
        self.pending = []
        self.now = 0
        self.cycle_base = 0
        self.issue_log = []
        self.halt_issued = False

        self.staging = [0, 0, 0, 0]

    # Streams

    def feed_input(self, beats):
        for beat in beats:
            self.in_partial.append(split_lanes(beat))
            if len(self.in_partial) == WORDS_PER_ROW:
                self.in_rows.append(self.in_partial)
                self.in_partial = []
        self._fill_input_ring()

    def _fill_input_ring(self):
        # Rows are written as soon as the ring has room, which is the earliest
        # the hardware can overwrite a popped row.
        while self.in_rows and self.in_len and self.in_count + self.in_hist < self.in_len:
            row = (self.in_base + self.in_write) % ROWS
            self.spad[row] = list(self.in_rows.popleft())
            self.in_write = (self.in_write + 1) % self.in_len
            self.in_count += 1

    def _pop_row(self):
        row = (self.in_base + self.in_read) % ROWS
        self.in_read = (self.in_read + 1) % self.in_len
        self.in_count -= 1
        return row

    def _push_row(self, words, cycle):
        if not self.out_len:
            raise ModelError("push with the output ring disabled")
        row = (self.out_base + self.out_write) % ROWS
        self.spad[row] = list(words)
        self.out_write = (self.out_write + 1) % self.out_len
        for word in words:
            self.out_beats.append(join_lanes(word))
        self.out_read = self.out_write
        self.push_cycles.append(cycle)

    # Address generation

    def _agu_modulus(self, index):
        return self.agu_len[index] or 1024

    def _row_address(self, word):
        if word.rt_src == asm.ROW:
            return word.rt_row
        if word.rt_src == asm.AGU:
            return (self.agu_base[word.rt_agu] + self.agu_offset[word.rt_agu]) % ROWS
        if word.rt_src == asm.SREG:
            return (self.sreg[word.rt_sreg] + word.rt_row) % ROWS
        return None

    def _word_addresses(self, word):
        sreg_value = self.sreg[word.w_sreg]
        a_addr = relative_address(word.a_addr, word.a_rel, sreg_value, word.w_pair)
        b_addr = relative_address(word.b_addr, word.b_rel, sreg_value, word.w_pair)
        d_addr = relative_address(word.d_addr, word.d_rel, sreg_value, word.w_pair)
        return a_addr, b_addr, d_addr

    # Issue timing

    def _issue_groups(self, word, a_addr, b_addr):
        reads = []
        if word.rt_op == asm.STORE:
            reads.append(word.rt_vwr)
        if word.a_load:
            reads.append(a_addr // 4)
        if word.b_load and not (word.a_load and a_addr == b_addr):
            reads.append(b_addr // 4)
        groups = [set()]
        for vwr in reads:
            if vwr in groups[-1]:
                groups.append(set())
            groups[-1].add(vwr)
        return groups

    def _held_by_vwr(self, reads, load_vwr):
        for vwr, cycle, kind in self.pending:
            if vwr in reads and cycle >= self.now + 1:
                return True
            if kind == "wb" and vwr == load_vwr and cycle >= self.now + 3:
                return True
        return False

    def _tick(self, cause=None):
        self.now += 1
        self.perf["cycles"] += 1
        if cause:
            self.perf[cause] += 1
        if self.perf["cycles"] > CYCLE_LIMIT:
            raise ModelError("program runs past the cycle limit")

    def _issue(self, pc, stepping=False):
        """Issue the word at pc. Returns the next pc, or None when the word is held for good."""
        word = Word(self.cstore[pc])
        a_addr, b_addr, d_addr = self._word_addresses(word)
        groups = self._issue_groups(word, a_addr, b_addr)
        pops = word.rt_op == asm.LOAD and word.rt_src == asm.RING
        load_vwr = word.rt_vwr if word.rt_op == asm.LOAD else None

        for index, reads in enumerate(groups):
            last = index == len(groups) - 1
            while self._held_by_vwr(reads, load_vwr if last else None):
                self._tick("stall_vwr")
            if last and pops:
                if not self.in_len:
                    raise ModelError("pop with the input ring disabled")
                if self.in_count == 0:
                    if index:
                        raise ModelError("input stall inside a split word")
                    return None
            self._tick("stall_split" if index else None)
        issue_cycle = self.now - 1
        self.issue_log.append((self.cycle_base + issue_cycle, pc))

        self._execute(word, a_addr, b_addr, d_addr, issue_cycle)
        if word.rt_op == asm.LOAD:
            self.pending.append((word.rt_vwr, issue_cycle + 3, "load"))
        if word.wb:
            self.pending.append((d_addr // 4, issue_cycle + 6, "wb"))
        self.pending = [entry for entry in self.pending if entry[1] > self.now]
        self.perf["words"] += 1
        if word.op != asm.NOP:
            self.perf["simd"] += 1

        self.halt_issued = word.cf_op == asm.CF_HALT
        return self._next_pc(word, pc, stepping)

    def _next_pc(self, word, pc, stepping):
        next_pc = (pc + 1) % 256
        if word.cf_op == asm.CF_LOOP:
            if word.cf_end < pc + 3:
                raise ModelError(f"loop armed at {pc} ends at {word.cf_end}, less than three words after it")
            self.loops[word.cf_level] = [word.cf_start, word.cf_end, word.cf_count or 4096]
        if word.cf_op == asm.CF_JUMP:
            if any(loop and loop[1] == pc for loop in self.loops):
                raise ModelError(f"jump at {pc} is the end of an armed loop")
            if not stepping:
                self._tick()
                self._tick()
            return word.cf_start
        for level in (3, 2, 1, 0):
            loop = self.loops[level]
            if loop and loop[1] == pc:
                if loop[2] > 1:
                    loop[2] -= 1
                    next_pc = loop[0]
                    break
                self.loops[level] = None
        return next_pc

    # Datapath

    def _execute(self, word, a_addr, b_addr, d_addr, issue_cycle):
        row = self._row_address(word)

        if word.rt_op == asm.STORE:
            data = self.vwr[4 * word.rt_vwr:4 * word.rt_vwr + 4]
            if word.rt_src == asm.RING:
                self._push_row(data, self.cycle_base + issue_cycle)
            else:
                self.spad[row] = list(data)

        if word.a_load:
            self.a_prev = self.a_cur
            self.a_cur = self.vwr[a_addr]
        if word.b_load:
            self.b = self.vwr[b_addr]

        if word.rt_op == asm.LOAD:
            if word.rt_src == asm.RING:
                row = self._pop_row()
            self.vwr[4 * word.rt_vwr:4 * word.rt_vwr + 4] = list(self.spad[row])
            if word.rt_src == asm.RING:
                self._fill_input_ring()

        self._simd(word, d_addr)

        agu_step = word.rt_op and word.rt_src == asm.AGU and word.rt_post
        if agu_step:
            index = word.rt_agu
            offset = self.agu_offset[index] + self.agu_stride[index]
            if offset >= self._agu_modulus(index):
                offset -= self._agu_modulus(index)
            self.agu_offset[index] = offset
        if word.sc_op == asm.SC_SET:
            self.sreg[word.sc_dst] = word.sc_imm
        elif word.sc_op == asm.SC_ADD:
            self.sreg[word.sc_dst] = (self.sreg[word.sc_dst] + word.sc_imm) & 0xFFFF
        elif word.sc_op == asm.SC_AGU:
            self.agu_offset[word.sc_dst & 3] = word.sc_imm & 0x3FF

    def _operand_lanes(self, word):
        window = self.a_prev + self.a_cur
        base = 4 * word.half if self.lanes == 4 else 0
        a = [window[word.a_offset + base + index] for index in range(self.lanes)]
        if word.b_bcast:
            b = [self.b[word.b_lane]] * self.lanes
        else:
            b = [self.b[base + index] for index in range(self.lanes)]
        return a, b

    def _simd(self, word, d_addr):
        accumulator = self.acc[word.acc]
        if word.op != asm.NOP:
            a, b = self._operand_lanes(word)
            for index in range(self.lanes):
                x, y, sign = pair_operands(word.iq, index, a, b)
                if x is None or y is None:
                    raise ModelError("SIMD operation on an undefined operand lane")
                product = sign * to_signed16(x) * to_signed16(y)
                if word.op == asm.MUL:
                    accumulator[index] = product
                    continue
                if accumulator[index] is None:
                    raise ModelError("accumulate into an undefined accumulator")
                if word.op == asm.MAC:
                    accumulator[index] = saturate40(accumulator[index] + product)
                else:
                    accumulator[index] = saturate40(accumulator[index] - product)

        if word.wb:
            base = 4 * word.half if self.lanes == 4 else 0
            lanes = list(self.vwr[d_addr])
            for index in range(self.lanes):
                if accumulator[index] is None:
                    raise ModelError("write-back of an undefined accumulator")
                lanes[base + index] = write_back_value(accumulator[index], word.shift,
                                                       word.round, word.sat)
            self.vwr[d_addr] = tuple(lanes)

    # Sequencer control

    def _begin(self):
        self.running = True
        self.blocked = False
        # Runs are logged on one time line with a gap for the host accesses between them
        self.cycle_base += self.now + 16
        self.now = 0
        self.pending = []
        self._tick()
        self._tick()

    def _run(self):
        self._begin()
        while True:
            next_pc = self._issue(self.pc)
            if next_pc is None:
                self.blocked = True
                return
            self.pc = next_pc
            if self.halt_issued:
                self.running = False
                return

    def _step(self):
        self._begin()
        next_pc = self._issue(self.pc, stepping=True)
        if next_pc is None:
            self.blocked = True
            return
        self.pc = next_pc
        self.running = False

    def _ctrl(self, value):
        if value & CTRL_START and not self.running:
            self.loops = [None] * 4
            self.perf = dict.fromkeys(PERF_NAMES, 0)
            self.pc = self.start_pc
            self._run()
        if value & CTRL_RESUME and not self.running:
            self._run()
        if value & CTRL_STEP and not self.running:
            self._step()
        if value & CTRL_HALT and self.running:
            # Only a word held on the input ring can still be at issue here
            self.running = False
            self.blocked = False

    # Host view

    def status(self):
        halted = not self.running
        in_empty = self.in_count == 0
        out_full = self.out_count == self.out_len
        return (int(self.running) | int(halted) << 1 | int(halted) << 2
                | int(in_empty) << 3 | int(out_full) << 4)

    def _config_registers(self):
        registers = {
            REG_START_PC: ("start_pc", None, 0xFF),
            REG_IN_BASE: ("in_base", None, 0x3FF),
            REG_IN_LEN: ("in_len", None, 0x7FF),
            REG_IN_HIST: ("in_hist", None, 0x7FF),
            REG_OUT_BASE: ("out_base", None, 0x3FF),
            REG_OUT_LEN: ("out_len", None, 0x7FF),
        }
        for index in range(4):
            base = REG_AGU + 16 * index
            registers[base] = ("agu_base", index, 0x3FF)
            registers[base + 4] = ("agu_stride", index, 0x3FF)
            registers[base + 8] = ("agu_len", index, 0x7FF)
            registers[base + 12] = ("agu_offset", index, 0x3FF)
        for index in range(16):
            registers[REG_SREG + 4 * index] = ("sreg", index, 0xFFFF)
        return registers

    def _register_read(self, offset):
        config = self._config_registers()
        if offset in config:
            name, index, _ = config[offset]
            value = getattr(self, name)
            return value if index is None else value[index]
        if offset == REG_ID:
            return 0x52440100 | self.lanes
        if offset == REG_STATUS:
            return self.status()
        if offset == REG_PC:
            if self.running:
                raise ModelError("PC read while running is not specified")
            return self.pc
        if offset == REG_IN_COUNT:
            return self.in_count
        if offset == REG_OUT_COUNT:
            return self.out_count
        for name, addr in PERF_ADDR.items():
            if offset == addr:
                return self.perf[name] & 0xFFFFFFFF
        return 0

    def _register_write(self, offset, data):
        config = self._config_registers()
        if offset in config:
            if self.running:
                return ERROR
            name, index, mask = config[offset]
            if index is None:
                setattr(self, name, data & mask)
            else:
                getattr(self, name)[index] = data & mask
            if offset in (REG_IN_BASE, REG_IN_LEN):
                self.in_write = self.in_read = self.in_count = 0
            if offset in (REG_IN_BASE, REG_IN_LEN, REG_IN_HIST):
                self._fill_input_ring()
            if offset in (REG_OUT_BASE, REG_OUT_LEN):
                self.out_write = self.out_read = self.out_count = 0
            return OKAY
        if offset == REG_CTRL:
            self._ctrl(data)
        elif offset == REG_PERF_CLEAR:
            self.perf = dict.fromkeys(PERF_NAMES, 0)
        return OKAY

    @staticmethod
    def _legal(addr, size):
        if size != 2 or addr & 3:
            return False
        return addr < 0x2000 or 0x10000 <= addr < 0x20000

    def _memory_word(self, addr):
        if addr < 0x2000:
            return "cstore", (addr - CS_BASE) >> 4
        offset = addr - SPAD_BASE
        return "spad", (offset >> 6, (offset >> 4) & 3)

    def host_write(self, addr, data, size=2):
        if not self._legal(addr, size):
            return ERROR
        if addr < CS_BASE:
            return self._register_write(addr, data)
        quarter = (addr >> 2) & 3
        if quarter < 3:
            self.staging[quarter] = data
            return OKAY
        if self.running:
            return ERROR
        self.staging[3] = data
        value = sum(part << (32 * index) for index, part in enumerate(self.staging))
        memory, where = self._memory_word(addr)
        if memory == "cstore":
            self.cstore[where] = value
        else:
            row, word = where
            self.spad[row][word] = split_lanes(value)
        return OKAY

    def host_read(self, addr, size=2):
        if not self._legal(addr, size):
            return ERROR, 0
        if addr < CS_BASE:
            return OKAY, self._register_read(addr)
        if self.running:
            return ERROR, 0
        quarter = (addr >> 2) & 3
        memory, where = self._memory_word(addr)
        if memory == "cstore":
            value = self.cstore[where]
            if value is None:
                raise ModelError(f"host read of unwritten control word {where}")
        else:
            row, word = where
            value = join_lanes(self.spad[row][word])
        return OKAY, (value >> (32 * quarter)) & 0xFFFFFFFF
