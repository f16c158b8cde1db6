from .fixed import conj16, rnd, sat, to_signed, to_unsigned

FIELDS = 48
WORD_BITS = 1280
UPPER = [(0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3)]


def product(a, b):
    return (a[0] * b[0] + a[1] * b[1], a[1] * b[0] - a[0] * b[1])


def vectors(own, mirror):
    if mirror is None:
        mirror = [(0, 0)] * 4
    z = [own[0], own[1], conj16(mirror[0]), conj16(mirror[1])]
    w = [own[2], own[3], conj16(mirror[2]), conj16(mirror[3])]
    return z, w


def block_terms(own, mirror):
    z, w = vectors(own, mirror)
    shift = 8
    terms = [rnd(product(z[i], z[i])[0], shift) for i in range(4)]
    for i, j in UPPER:
        p = product(z[i], z[j])
        terms += [rnd(p[0], shift), rnd(p[1], shift)]
    for i in range(4):
        for j in range(4):
            p = product(w[i], z[j])
            terms += [rnd(p[0], shift), rnd(p[1], shift)]
    return terms


def accumulate(fields, terms, first):
    result = []
    saturations = 0
    for n in range(FIELDS):
        total = terms[n] if first else fields[n] + terms[n]
        value = sat(total, 24)
        saturations += value != total
        result.append(value)
    return result, saturations


def pack_word(fields):
    word = 0
    for n, value in enumerate(fields):
        word |= to_unsigned(value, 24) << (24 * n)
    return word


def unpack_word(word):
    return [to_signed(word >> (24 * n), 24) for n in range(FIELDS)]
