#!/usr/bin/env python3
"""Check the program table of conn_state on every path: a field written by one
instruction is not the operand of the next two, and the first instruction after
an entry or a taken branch uses neither the RAM operand nor a held operand.
Only the control sequence latch takes any condition, and the conn latch takes
G_HAVE_TCB, because the unit applies that one itself and enables every other
latch by its select alone. Held operands are sampled a cycle before use, so the
instruction before one that reads mss or half does not load it. A held operand
selected by the word after a delay slot reaches the branch target instead, so
that target's result must not be used."""
import re
import sys

src = open(sys.argv[1]).read()
pc = {m.group(1): int(m.group(2)) for m in re.finditer(r"localparam logic \[8:0\] PC_(\w+) = 9'd(\d+);", src)}
prog = {}
for m in re.finditer(r"      PC_(\w+)(?: \+ 9'd(\d+))?: begin (.*?) end\n", src):
    fields = dict(re.findall(r"i\.(\w+) = ([^;]+);", m.group(3)))
    prog[pc[m.group(1)] + int(m.group(2) or 0)] = fields
def uses_r(f):
    return f.get('x') == 'X_R' or f.get('y') in ('Y_R', 'Y_SHR2', 'Y_SHR3') or f.get('l') in (
        'L_FL', 'L_MSS', 'L_CONN', 'L_CTX_UNA', 'L_CTX_NXT', 'L_CTX_MAX', 'L_CTX_RCV_NXT', 'L_CTX_WND',
        'L_CTX_IP', 'L_CTX_PORT_MAC', 'L_CTX_MAC_LO')
if len(prog) < 100:
    print("no program table found")
    sys.exit(1)
# operands selected a cycle ahead, from the next word's select
STATIC = {'Y_SEG_SEQ', 'Y_TX_SEQ', 'Y_SEG_ACK', 'Y_TX_ACK', 'Y_LEN', 'Y_NOW', 'Y_HALF', 'Y_WIN',
          'Y_MSS', 'Y_TX_FRAME', 'Y_GRANT_FRAME', 'Y_CANCEL_FRAME', 'Y_PDU', 'Y_RING', 'Y_FFFF', 'Y_RTO_INIT',
          'Y_RTO_MIN', 'Y_RTO_MAX', 'Y_RCV_INIT', 'Y_IP', 'Y_PORT_MAC', 'Y_MAC_LO', 'Y_MSS_RAW',
          'Y_MSS_DEFAULT', 'Y_MSS_LOCAL', 'Y_MSS_BIG'}
entries = ['INIT', 'REQUEST', 'QUERY', 'GRANT', 'CANCEL', 'SPACE', 'TIMER', 'SYN', 'SEGMENT', 'TX']
errors = []
seen = set()
# marks of one instruction: the field it writes, and mss or half when it loads
# them
def marks(f):
    m = set()
    if f.get('wr') == '1':
        m.add(f.get('wf'))
    if f.get('l') == 'L_MSS':
        m.add('mss')
    if f.get('ld') == '1' and f.get('temp') == '1':
        m.add('half')
    return frozenset(m)
def near(name, recent):
    return any(name in e for e in recent)
# state: (address, marks of the last two instructions, fresh) where fresh means the
# operand register holds a read for some other address
def step(addr, recent, fresh, after_jump, trail):
    key = (addr, recent, fresh, after_jump)
    if key in seen or len(trail) > 200:
        return
    seen.add(key)
    f = prog.get(addr, {})
    a = f.get('a')
    if f.get('y') in STATIC and fresh:
        errors.append(f"{addr}: held operand {f.get('y')} right after an entry or a jump ({' '.join(map(str, trail[-4:]))})")
    if uses_r(f):
        if fresh:
            errors.append(f"{addr}: operand used right after an entry or a jump ({' '.join(map(str, trail[-4:]))})")
        if near(a, recent):
            errors.append(f"{addr}: operand {a} written less than three instructions before ({' '.join(map(str, trail[-4:]))})")
    for name, y in (('mss', 'Y_MSS'), ('half', 'Y_HALF')):
        if f.get('y') == y and near(name, recent[-1:]):
            errors.append(f"{addr}: {y} right after its load ({' '.join(map(str, trail[-4:]))})")
    new_recent = (tuple(recent[-1:]) + (marks(f),))[-2:]
    if f.get('done') == '1' and f.get('jc') == 'B_TRUE':
        return
    targets = []
    jc = f.get('jc', 'B_FALSE')
    if f.get('done') == '1':
        targets.append((addr + 1, False))
    elif jc == 'B_TRUE':
        pass
    else:
        targets.append((addr + 1, False))
    if jc != 'B_FALSE' and f.get('done') != '1':
        t = pc[f['target'].replace('PC_', '')]
        # the delay slot executes, then the target
        ds = prog.get(addr + 1, {})
        if uses_r(ds) and near(ds.get('a'), new_recent):
            errors.append(f"{addr + 1}: delay-slot operand {ds.get('a')} written too recently")
        r2 = (tuple(new_recent[-1:]) + (marks(ds),))[-2:]
        step(t, r2, True, True, trail + [addr, addr + 1])
    for t, _ in targets:
        if jc != 'B_FALSE' and jc != 'B_TRUE' or jc == 'B_FALSE':
            step(t, new_recent, False, False, trail + [addr])
for e in entries:
    step(pc[e], (frozenset(), frozenset()), True, True, [])
# uses of the result of the instruction before
S_LATCHES = {'L_CSEQ', 'L_OFFHI', 'L_CTX_USABLE', 'L_PAIR', 'L_CLEN'}
S_GATES = {'G_NEG', 'G_POS', 'G_NOT_POS', 'G_NOT_NEG', 'G_ZERO', 'G_SAT16'}
for addr, f in sorted(prog.items()):
    jc = f.get('jc', 'B_FALSE')
    if jc == 'B_FALSE' or f.get('done') == '1' or prog.get(addr + 2, {}).get('y') not in STATIC:
        continue
    t = pc[f['target'].replace('PC_', '')]
    first, second = prog.get(t, {}), prog.get(t + 1, {})
    if first.get('done') == '1':
        continue
    if first.get('ld') == '1' or first.get('l') in S_LATCHES or second.get('l') in S_LATCHES or \
            second.get('c') in S_GATES or second.get('wr') == '1' and second.get('wsrc', 'W_S') == 'W_S':
        errors.append(f"{t}: result used, but it carries the held operand of word {addr + 2}")
for addr, f in sorted(prog.items()):
    wanted = {'L_CONN': 'G_HAVE_TCB'}.get(f.get('l'), 'G_TRUE')
    if f.get('l') not in (None, 'L_NONE', 'L_CSEQ') and f.get('c', 'G_TRUE') != wanted:
        errors.append(f"{addr}: latch {f['l']} under condition {f.get('c', 'G_TRUE')}")
for e in sorted(set(errors)):
    print(e)
print(f"{len(prog)} instructions, {len(set(errors))} problems")
sys.exit(1 if errors else 0)
