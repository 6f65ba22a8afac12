POLY = 0x11D
GENERATOR = 2


def multiply(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        b >>= 1
        a <<= 1
        if a & 0x100:
            a ^= POLY
    return product


def _tables():
    antilog = [0] * 510
    log = [0] * 256
    element = 1
    for exponent in range(255):
        antilog[exponent] = element
        antilog[exponent + 255] = element
        log[element] = exponent
        element = multiply(element, GENERATOR)
    return antilog, log


# antilog table doubled so that a sum of two logs needs no reduction
EXP, LOG = _tables()


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def inverse(a):
    if a == 0:
        raise ZeroDivisionError("zero has no inverse in GF(2^8)")
    return EXP[(255 - LOG[a]) % 255]


def divide(a, b):
    return mul(a, inverse(b))


def power(a, n):
    if a == 0:
        return 1 if n == 0 else 0
    return EXP[(LOG[a] * n) % 255]


def scale(coefficient, data):
    row = bytes(mul(coefficient, x) for x in range(256))
    return data.translate(row)


def xor(a, b):
    return (int.from_bytes(a, "little") ^ int.from_bytes(b, "little")).to_bytes(len(a), "little")
