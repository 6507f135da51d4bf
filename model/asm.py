"""Control-word assembler for Rawang-DSP."""

FIELDS = {
    "rt_op": (0, 2),
    "rt_vwr": (2, 2),
    "rt_src": (4, 2),
    "rt_agu": (6, 2),
    "rt_sreg": (8, 4),
    "rt_post": (12, 1),
    "rt_row": (13, 10),
    "op": (24, 2),
    "wb": (26, 1),
    "acc": (27, 1),
    "iq": (28, 2),
    "half": (30, 1),
    "a_load": (31, 1),
    "a_addr": (32, 4),
    "a_rel": (36, 1),
    "b_load": (37, 1),
    "b_addr": (38, 4),
    "b_rel": (42, 1),
    "b_bcast": (43, 1),
    "b_lane": (44, 3),
    "a_offset": (47, 3),
    "d_addr": (50, 4),
    "d_rel": (54, 1),
    "w_sreg": (55, 4),
    "w_pair": (59, 1),
    "shift": (60, 5),
    "round": (65, 1),
    "sat": (66, 1),
    "sc_op": (68, 2),
    "sc_dst": (70, 4),
    "sc_imm": (74, 16),
    "cf_op": (90, 2),
    "cf_level": (92, 2),
    "cf_start": (94, 8),
    "cf_end": (102, 8),
    "cf_count": (110, 12),
}

RESERVED_MASK = (1 << 23) | (1 << 67) | (0x3F << 122)

# rt_op
LOAD = 1
STORE = 2

# rt_src
ROW = 0
AGU = 1
SREG = 2
RING = 3

# op
NOP = 0
MUL = 1
MAC = 2
MSU = 3

# iq
REAL = 0
IQ_A = 1
IQ_B = 2
IQ_BC = 3

# sc_op
SC_SET = 1
SC_ADD = 2
SC_AGU = 3

# cf_op
CF_LOOP = 1
CF_JUMP = 2
CF_HALT = 3


def encode(**fields):
    value = 0
    for name, field_value in fields.items():
        if name not in FIELDS:
            raise KeyError(f"unknown control-word field {name}")
        lsb, width = FIELDS[name]
        if field_value < 0 or field_value >= (1 << width):
            raise ValueError(f"{name}={field_value} does not fit in {width} bits")
        value |= field_value << lsb
    return value


def decode(value):
    fields = {}
    for name, (lsb, width) in FIELDS.items():
        fields[name] = (value >> lsb) & ((1 << width) - 1)
    return fields


def vwr_word(vwr, word):
    return 4 * vwr + word


# Field groups, merged by Program.emit

def load(vwr, row=0, agu=None, sreg=None, ring=False, post=False):
    return _row_transfer(LOAD, vwr, row, agu, sreg, ring, post)


def store(vwr, row=0, agu=None, sreg=None, ring=False, post=False):
    return _row_transfer(STORE, vwr, row, agu, sreg, ring, post)


def _row_transfer(rt_op, vwr, row, agu, sreg, ring, post):
    fields = {"rt_op": rt_op, "rt_vwr": vwr, "rt_row": row % 1024}
    if ring:
        fields["rt_src"] = RING
    elif agu is not None:
        fields.update(rt_src=AGU, rt_agu=agu, rt_post=int(post))
    elif sreg is not None:
        fields.update(rt_src=SREG, rt_sreg=sreg)
    return fields


def operand_a(addr, rel=False):
    return {"a_load": 1, "a_addr": addr, "a_rel": int(rel)}


def operand_b(addr, rel=False, lane=None):
    fields = {"b_load": 1, "b_addr": addr, "b_rel": int(rel)}
    if lane is not None:
        fields.update(b_bcast=1, b_lane=lane)
    return fields


def broadcast(lane):
    return {"b_bcast": 1, "b_lane": lane}


def simd(op, acc=0, iq=REAL, offset=0, half=0):
    return {"op": op, "acc": acc, "iq": iq, "a_offset": offset, "half": half}


def writeback(addr, shift=0, rnd=False, sat=False, rel=False):
    return {"wb": 1, "d_addr": addr, "d_rel": int(rel), "shift": shift,
            "round": int(rnd), "sat": int(sat)}


def relative(sreg, pair=False):
    return {"w_sreg": sreg, "w_pair": int(pair)}


def set_sreg(index, value):
    return {"sc_op": SC_SET, "sc_dst": index, "sc_imm": value & 0xFFFF}


def add_sreg(index, value):
    return {"sc_op": SC_ADD, "sc_dst": index, "sc_imm": value & 0xFFFF}


def set_agu(index, offset):
    return {"sc_op": SC_AGU, "sc_dst": index, "sc_imm": offset}


def loop(level, start, end, count):
    return {"cf_op": CF_LOOP, "cf_level": level, "cf_start": start,
            "cf_end": end, "cf_count": count % 4096}


def jump(target):
    return {"cf_op": CF_JUMP, "cf_start": target}


def halt():
    return {"cf_op": CF_HALT}


class Program:
    """Control words placed at fixed addresses of the control store."""

    def __init__(self, origin=0):
        self.words = {}
        self.pc = origin

    def emit(self, *groups, **fields):
        merged = {}
        for group in groups + (fields,):
            for name, value in group.items():
                if name in merged and merged[name] != value:
                    raise ValueError(f"field {name} set twice at word {self.pc}")
                merged[name] = value
        if self.pc in self.words:
            raise ValueError(f"word {self.pc} written twice")
        if self.pc > 255:
            raise ValueError("program does not fit in the control store")
        self.words[self.pc] = merged
        self.pc += 1
        return self.pc - 1

    def patch(self, addr, **fields):
        self.words[addr].update(fields)

    def image(self):
        return {addr: encode(**fields) for addr, fields in sorted(self.words.items())}
