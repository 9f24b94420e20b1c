#!/usr/bin/env python3
"""Static schedule of one segment system for the solver's microprogram.

Builds the operation list in the model's order, list-schedules it on the solver pipeline and
checks every read against the version it must see. Writes the program as an SV function body.
"""
import sys

# pipeline offsets in cycles from the issue cycle t (t even)
FULL_WRITE = 16      # second add result written at t+16
SHORT_WRITE = 5      # product written at t+5
ACC_READ = 9         # scratch accumulator read address at t+9
FORWARD = 6          # accumulator taken from the adder output of the op issued at t-6
RECIP_WRITE = 16     # reciprocal written r+16 after its pivot read at r
RECIP_BUSY = 16      # next reciprocal read at least this later
RECIP_FORWARD = 16   # pivot taken from the adder output of the op issued at r-16
R_BYPASS = 16        # reciprocal taken straight into a multiplier issued at r+16

# scratch entries
def V(i, j):
    return i * (i - 1) // 2 + j
def L(i, j):
    return 16 + V(i, j)
def B(i):
    return 32 + i
def P(i):
    return 40 + i
def D(j):
    return 48 + j
def R(j):
    return 56 + j
S_TT, S_W3, S_L0, S_L3, S_J = 54, 55, 62, 63, 38
# constants (operand address bit 6)
C_T, C_L, C_K, C_E = 64, 65, 66, 67

KINDS = ["CONJ", "PLAIN", "DOT", "RMUL", "RMULH", "SC00", "SC01", "PA00", "PA01", "JUMP", "BPEN", "COPY"]
SHORT = {"RMUL", "RMULH", "SC00", "SC01"}


class Op:
    def __init__(self, kind, dest, x, y, pen=False, acc=False, name=""):
        self.kind, self.dest, self.x, self.y, self.pen, self.acc = kind, dest, x, y, pen, acc
        self.name = name
        self.short = kind in SHORT
        self.recip = None
        self.t = None
        self.acc_src = 0   # 0 none, 1 scratch, 2 accumulator bank, 3 forward


def build():
    ops = []
    # entries whose first accumulation reads the accumulator bank
    from_bank = set([D(j) for j in range(6)] + [B(i) for i in range(6)] +
                    [V(i, j) for i in range(6) for j in range(i)])

    def op(kind, dest, x, y, pen=False, acc=False, name=""):
        o = Op(kind, dest, x, y, pen, acc, name)
        ops.append(o)
        return o

    # penalty (products forced to zero without a previous segment)
    op("RMUL", P(0), C_K, P(0), pen=True, name="c0")
    op("RMULH", P(3), C_K, P(3), pen=True, name="c3")
    op("SC00", S_TT, C_T, C_T, pen=True, name="tt")
    op("SC01", S_L0, C_L, C_T, pen=True, name="l0")
    op("SC00", S_W3, S_TT, C_E, pen=True, name="w3")
    op("SC00", S_L3, C_L, S_W3, pen=True, name="l3")
    op("PA01", D(0), S_L0, C_T, pen=True, acc=True, name="a00")
    op("PA00", V(3, 0), S_L0, S_W3, pen=True, acc=True, name="a03")
    op("PA00", D(3), S_L3, S_W3, pen=True, acc=True, name="a33")
    for k in (1, 2, 4, 5):
        op("PA01", D(k), C_L, C_L, pen=True, acc=True, name="a%d%d" % (k, k))
    op("JUMP", S_J, C_T, P(0), pen=True, name="j")
    op("BPEN", B(0), S_L0, S_J, pen=True, acc=True, name="b0")
    op("BPEN", B(3), S_L3, S_J, pen=True, acc=True, name="b3")
    for k in (1, 2, 4, 5):
        op("BPEN", B(k), C_L, P(k), pen=True, acc=True, name="b%d" % k)
    for i in (1, 2, 4, 5):
        op("COPY", V(i, 0), 0, 0, acc=True, name="v%d0" % i)

    # LDL^H
    recips = []
    for j in range(6):
        for k in range(j):
            op("DOT", D(j), V(j, k), L(j, k), acc=True, name="d%d_%d" % (j, k))
        rc = Op("RECIP", R(j), D(j), 0, name="r%d" % j)
        ops.append(rc)
        for i in range(j + 1, 6):
            for k in range(j):
                op("CONJ", V(i, j), L(i, k), V(j, k), acc=True, name="v%d%d_%d" % (i, j, k))
            op("RMUL", L(i, j), R(j), V(i, j), name="l%d%d" % (i, j))
    # forward, scale, backward
    for i in range(6):
        for k in range(i):
            op("PLAIN", B(i), L(i, k), B(k), acc=True, name="z%d_%d" % (i, k))
    for i in range(6):
        op("RMUL", B(i), R(i), B(i), name="y%d" % i)
    for i in range(5, -1, -1):
        for k in range(i + 1, 6):
            op("CONJ", B(i), B(k), L(k, i), acc=True, name="c%d_%d" % (i, k))
    return ops, from_bank


def reads(o):
    """(entry, cycle offset) of every scratch read."""
    r = []
    if o.kind == "RECIP":
        r.append((o.x, 0))
        return r
    if o.kind == "COPY":
        pass
    elif o.kind == "JUMP":
        r += [(o.x, 0), (o.y, 0), (S_W3, 1), (P(3), 1)]
    else:
        r += [(o.x, 0), (o.y, 0), (o.x, 1), (o.y, 1)]
    return [(e, c) for e, c in r if e < 64]


def e_is_x(o, p):
    return o.x == p.dest and o.y != p.dest


def write_offset(o):
    if o.kind == "RECIP":
        return RECIP_WRITE
    return SHORT_WRITE if o.short else FULL_WRITE


def schedule(ops, from_bank):
    # versions in program order
    last_writer = {}
    readers = {}
    for o in ops:
        o.deps = []     # (producer, kind) kind: 'xy' offset, 'acc'
        o.war = []      # readers of the version this op overwrites
        for e, c in reads(o):
            if e in last_writer:
                o.deps.append((last_writer[e], "xy", c))
            readers.setdefault(e, []).append((o, c))
        if o.acc:
            if o.dest in last_writer:
                o.deps.append((last_writer[o.dest], "acc", 0))
        if o.dest in last_writer or o.dest in readers:
            o.war = [(r, c) for r, c in readers.get(o.dest, []) if r is not o]
        readers[o.dest] = []
        last_writer[o.dest] = o

    # priority: longest latency path to the end
    succ = {id(o): [] for o in ops}
    for o in ops:
        for p, k, c in o.deps:
            succ[id(p)].append((o, write_offset(p)))
        for r, c in o.war:
            succ[id(r)].append((o, 2))
    prio = {}
    for o in reversed(ops):
        best = write_offset(o)
        for s, lat in succ[id(o)]:
            best = max(best, lat + prio[id(s)])
        prio[id(o)] = best
    prio[id(ops[0])] = 10000
    prio[id(ops[1])] = 9999

    slots = {}
    recip_reads = {}
    writes = {}
    done = set()
    remaining = list(ops)
    recip_free = 0
    t = 0
    while remaining:
        issued_op = None
        issued_recip = None
        cands = sorted([o for o in remaining], key=lambda o: -prio[id(o)])
        for o in cands:
            if any(id(p) not in done for p, k, c in o.deps) or any(id(r) not in done for r, c in o.war):
                continue
            if o.kind == "RECIP":
                if issued_recip is not None or t < recip_free:
                    continue
            else:
                if issued_op is not None:
                    continue
            ok = True
            src = 0
            o.fwd = False
            for p, k, c in o.deps:
                ready = p.t + write_offset(p) + 1
                if k == "xy":
                    if t + c < ready:
                        if o.kind == "RECIP" and p.t == t - RECIP_FORWARD and not p.short:
                            o.fwd = True
                        elif p.kind == "RECIP" and o.kind == "RMUL" and p.t == t - R_BYPASS and e_is_x(o, p):
                            o.fwd = True
                        else:
                            ok = False
                else:
                    if t + ACC_READ >= ready:
                        src = 1
                    elif p.t == t - FORWARD and not p.short and p.kind != "RECIP":
                        src = 3
                    else:
                        ok = False
            if not ok:
                continue
            if o.acc and not any(k == "acc" for p, k, c in o.deps):
                src = 2 if o.dest in from_bank else 0
            w = t + write_offset(o)
            for r, c in o.war:
                rc = r.t + c if not (r.acc and r.dest == o.dest) else r.t + ACC_READ
                if w < rc:
                    ok = False
            if w in writes:
                ok = False
            if not ok:
                continue
            o.t = t
            o.acc_src = src
            writes[w] = o
            if o.kind == "RECIP":
                issued_recip = o
                recip_free = t + RECIP_BUSY
            else:
                issued_op = o
            if issued_op is not None and issued_recip is not None:
                break
        for o in (issued_op, issued_recip):
            if o is not None:
                remaining.remove(o)
                done.add(id(o))
        slots[t // 2] = (issued_op, issued_recip)
        t += 2
        if t > 2000:
            raise SystemExit("schedule stuck")
    # penalty conversion must be the first two slots
    assert ops[0].t == 0 and ops[1].t == 2, (ops[0].t, ops[1].t)
    return slots, t


def check(ops):
    """Replay: every read must see the version the program order gives it."""
    events = []
    for o in ops:
        events.append((o.t + write_offset(o), 1, o.dest, o))
    for o in ops:
        for p, k, c in o.deps:
            if k == "xy":
                assert p.t + write_offset(p) < o.t + c or o.fwd, (o.name, p.name)
            else:
                if o.acc_src == 1:
                    assert p.t + write_offset(p) < o.t + ACC_READ, (o.name, p.name)
                else:
                    assert o.acc_src == 3 and p.t + FORWARD == o.t, (o.name, p.name)
        for r, c in o.war:
            rc = r.t + c if not (r.acc and r.dest == o.dest) else r.t + ACC_READ
            assert o.t + write_offset(o) >= rc, (o.name, r.name)
    ws = [o.t + write_offset(o) for o in ops]
    assert len(ws) == len(set(ws))


def emit(slots, length, path):
    lines = []
    for s in range(length // 2):
        op, rc = slots.get(s, (None, None))
        fields = []
        if op is not None:
            fields.append("word.valid = 1'b1;")
            fields.append("word.kind = K_%s;" % op.kind)
            fields.append("word.x = 7'd%d;" % op.x)
            fields.append("word.y = 7'd%d;" % op.y)
            fields.append("word.dest = 6'd%d;" % op.dest)
            fields.append("word.acc = 2'd%d;" % op.acc_src)
            if op.fwd:
                fields.append("word.bypass = 1'b1;")
            if op.pen:
                fields.append("word.penalty = 1'b1;")
        if rc is not None:
            fields.append("word.recip = 1'b1;")
            fields.append("word.pivot = 3'd%d;" % (rc.dest - 56))
            if rc.fwd:
                fields.append("word.pivot_forward = 1'b1;")
        if fields:
            lines.append("      8'd%d: begin" % s)
            for f in fields:
                lines.append("        " + f)
            lines.append("      end")
    with open(path, "w") as h:
        h.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    ops, fb = build()
    slots, t = schedule(ops, fb)
    check(ops)
    last = max(o.t + write_offset(o) for o in ops)
    nops = sum(1 for o in ops if o.kind != "RECIP")
    print("ops", nops, "slots", t // 2, "issue cycles", t, "last write", last)
    if len(sys.argv) > 1:
        emit(slots, t, sys.argv[1])
        for o in sorted(ops, key=lambda o: o.t):
            print(o.t, o.name, o.kind, o.acc_src)
