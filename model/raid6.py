from . import gf

UNIT_BYTES = 2048
MAX_DATA_INDEX = 29

ACC_DATA = 0
ACC_P = 1
ACC_Q = 2
DRAIN_PQ = 4
DRAIN_REBUILD = 5
DRAIN_VERIFY = 6

INDEX_P = 30
INDEX_Q = 31


def generate(strips):
    p = bytes(len(strips[0]))
    q = bytes(len(strips[0]))
    for index, data in enumerate(strips):
        p = gf.xor(p, data)
        q = gf.xor(q, gf.scale(gf.power(gf.GENERATOR, index), data))
    return p, q


def coefficients(op, index_a=0, index_b=0):
    if op in (DRAIN_PQ, DRAIN_VERIFY):
        return 1, 0, 0, 1
    if op != DRAIN_REBUILD:
        raise ValueError(f"op {op} is not a drain")
    if not 0 <= index_a <= MAX_DATA_INDEX or index_b == index_a:
        raise ValueError(f"no rebuild of strips {index_a} and {index_b}")

    g_a = gf.power(gf.GENERATOR, index_a)
    if index_b == INDEX_P:
        g_minus_a = gf.inverse(g_a)
        return 0, g_minus_a, 1, g_minus_a
    if index_b == INDEX_Q:
        return 1, 0, g_a, 1

    g_b = gf.power(gf.GENERATOR, index_b)
    inverse_d = gf.inverse(g_a ^ g_b)
    return gf.mul(g_b, inverse_d), inverse_d, gf.mul(g_a, inverse_d), inverse_d


class Unit:
    def __init__(self, size=UNIT_BYTES):
        self.p = bytes(size)
        self.q = bytes(size)

    def accumulate(self, op, index, data):
        if op == ACC_DATA:
            self.p = gf.xor(self.p, data)
            self.q = gf.xor(self.q, gf.scale(gf.power(gf.GENERATOR, index), data))
        elif op == ACC_P:
            self.p = gf.xor(self.p, data)
        elif op == ACC_Q:
            self.q = gf.xor(self.q, data)
        else:
            raise ValueError(f"op {op} is not an accumulate")

    def drain(self, op, index_a=0, index_b=0):
        a0, b0, a1, b1 = coefficients(op, index_a, index_b)
        out0 = gf.xor(gf.scale(a0, self.p), gf.scale(b0, self.q))
        out1 = gf.xor(gf.scale(a1, self.p), gf.scale(b1, self.q))
        return out0, out1
