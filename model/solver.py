# ============================================================================
# solver.py : Bit-exact and double-precision MMSE solver models
# ============================================================================

import numpy as np

# ----------------------------------------------------------------------------
# Word lengths
# ----------------------------------------------------------------------------

ELEMENTS      = 16
ENTRIES       = 152
VECTOR_BASE   = 136
OPERAND_BITS  = 24              # factor, y and conj(w) words
ACC_BITS      = 50              # multiply-accumulate register
DIAG_LEVEL    = 46              # largest diagonal of A scaled into [2^45, 2^46)
RSQRT_BITS    = 23              # reciprocal square root mantissa
RSQRT_SHIFT   = 22              # product shift after the scale multiply
NORM_SHIFT    = 23              # pivot shift of the normalized term
OUTPUT_TOP    = 14              # largest output part in [2^13, 2^14)

OPERAND_MAX   = (1 << (OPERAND_BITS - 1)) - 1


def column_base(c):
    return c * 16 - c * (c - 1) // 2


DIAGONAL = [column_base(c) for c in range(ELEMENTS)]


def entry_address(row, col):
    """Address of factor entry L[row][col], row >= col (row 16 is the vector)."""
    if row == ELEMENTS:
        return VECTOR_BASE + col
    return column_base(col) + row - col


# ----------------------------------------------------------------------------
# Integer helpers
# ----------------------------------------------------------------------------

def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    limit = (1 << (bits - 1)) - 1
    return max(-limit, min(limit, value))


def bit_length(value):
    return int(value).bit_length()


def rsqrt(mantissa):
    """Largest mu < 2^23 with mu^2 * mantissa <= 2^68, by the digit recurrence."""
    remainder = 1 << 24
    partial = 0
    mu = 0
    for bit in range(RSQRT_BITS - 1, -1, -1):
        trial = remainder - 2 * partial - mantissa
        if trial >= 0:
            remainder = trial
            partial += mantissa
            mu |= 1 << bit
        remainder <<= 2
        partial <<= 1
    return mu


def scale(term, mu, exponent):
    """Multiply an accumulated term by the reciprocal pivot root (mu, exponent)."""
    shift = NORM_SHIFT - exponent
    normalized = saturate((term + (1 << (shift - 1))) >> shift, OPERAND_BITS)
    product = normalized * mu
    return saturate((product + (1 << (RSQRT_SHIFT - 1))) >> RSQRT_SHIFT, OPERAND_BITS)


def multiply_conj(a, b, conj_b):
    """Real and imaginary parts of a * b or a * conj(b), integers."""
    ar, ai = a
    br, bi = b
    if conj_b:
        return ar * br + ai * bi, ai * br - ar * bi
    return ar * br - ai * bi, ai * br + ar * bi


# ----------------------------------------------------------------------------
# Fixed-point solver
# ----------------------------------------------------------------------------

def solve_fixed(cov_re, cov_im, has_symbol, loading, trace=None):
    """Return (page, info): page is 16 words {I, Q} or None on a fault."""
    info = {"fault": None}
    if not has_symbol:
        info["fault"] = "no symbol"
        return None, info

    # copy of the lower triangle A[i][j] = conj(R[j][i]) with diagonal loading
    memory_re = [wrap(v, 32) for v in cov_re[:ENTRIES]]
    memory_im = [wrap(-v, 32) for v in cov_im[:ENTRIES]]
    for address in DIAGONAL:
        memory_re[address] = wrap(memory_re[address] + 4096 * loading, 32)

    diagonal_max = max(max(memory_re[a] for a in DIAGONAL), 0)
    vector_max = 0
    for address in range(VECTOR_BASE, ENTRIES):
        vector_max = max(vector_max, abs(memory_re[address]), abs(memory_im[address]))
    if vector_max == 0:
        info["fault"] = "p zero"
        return None, info

    # block scaling of A, p and y
    matrix_shift = DIAG_LEVEL - bit_length(diagonal_max)
    loading_log = 12 + max(bit_length(loading), 1) - 1 + matrix_shift
    vector_shift = max(20 + loading_log // 2 - bit_length(vector_max), 0)
    back_shift = loading_log // 2
    info.update(matrix_shift=matrix_shift, vector_shift=vector_shift, back_shift=back_shift)

    memory = [(memory_re[a], memory_im[a]) for a in range(ENTRIES)]
    roots = [None] * ELEMENTS

    # factorization with p appended as row 16
    for j in range(ELEMENTS):
        term = wrap(memory[DIAGONAL[j]][0] << matrix_shift, ACC_BITS)
        for k in range(j):
            part_re, _ = multiply_conj(memory[entry_address(j, k)], memory[entry_address(j, k)], True)
            term = wrap(term - part_re, ACC_BITS)
        if term <= 0:
            info["fault"] = "pivot %d" % j
            return None, info
        exponent = (DIAG_LEVEL - bit_length(term)) // 2
        mantissa = (term << (2 * exponent)) >> 22
        mu = rsqrt(mantissa)
        roots[j] = (mu, exponent)
        memory[DIAGONAL[j]] = (mu | (exponent << 24), 0)
        if trace is not None:
            trace.append(("pivot", j, term, mantissa, mu, exponent))

        for i in range(j + 1, ELEMENTS + 1):
            init_re, init_im = memory[entry_address(i, j)]
            shift = vector_shift if i == ELEMENTS else matrix_shift
            term_re = wrap(init_re << shift, ACC_BITS)
            term_im = wrap(init_im << shift, ACC_BITS)
            for k in range(j):
                part_re, part_im = multiply_conj(memory[entry_address(i, k)], memory[entry_address(j, k)], True)
                term_re = wrap(term_re - part_re, ACC_BITS)
                term_im = wrap(term_im - part_im, ACC_BITS)
            memory[entry_address(i, j)] = (scale(term_re, mu, exponent), scale(term_im, mu, exponent))

    # back substitution, conj(w) replaces y
    largest = 0
    for i in range(ELEMENTS - 1, -1, -1):
        mu, exponent = roots[i]
        init_re, init_im = memory[VECTOR_BASE + i]
        term_re = wrap(init_re << back_shift, ACC_BITS)
        term_im = wrap(init_im << back_shift, ACC_BITS)
        for k in range(i + 1, ELEMENTS):
            part_re, part_im = multiply_conj(memory[entry_address(k, i)], memory[VECTOR_BASE + k], False)
            term_re = wrap(term_re - part_re, ACC_BITS)
            term_im = wrap(term_im - part_im, ACC_BITS)
        value = (scale(term_re, mu, exponent), scale(term_im, mu, exponent))
        memory[VECTOR_BASE + i] = value
        largest = max(largest, abs(value[0]), abs(value[1]))

    if largest == 0:
        info["fault"] = "w zero"
        return None, info

    # normalization to 16 bits
    shift = OUTPUT_TOP - bit_length(largest)
    info["output_shift"] = shift
    info["weights"] = [memory[VECTOR_BASE + e] for e in range(ELEMENTS)]
    page = []
    for e in range(ELEMENTS):
        parts = []
        for part in memory[VECTOR_BASE + e]:
            if shift >= 0:
                parts.append(part << shift)
            else:
                parts.append((part + (1 << (-shift - 1))) >> -shift)
        page.append(((parts[0] & 0xFFFF) << 16) | (parts[1] & 0xFFFF))
    return page, info


# ----------------------------------------------------------------------------
# Double-precision reference
# ----------------------------------------------------------------------------

def unpack(cov_re, cov_im, loading):
    matrix = np.zeros((ELEMENTS, ELEMENTS), dtype=complex)
    for i in range(ELEMENTS):
        for j in range(i, ELEMENTS):
            k = i * 16 - i * (i - 1) // 2 + (j - i)
            value = complex(wrap(cov_re[k], 32), wrap(cov_im[k], 32))
            matrix[i, j] = value
            matrix[j, i] = value.conjugate()
    matrix += 4096.0 * loading * np.eye(ELEMENTS)
    vector = np.array([complex(wrap(cov_re[136 + i], 32), wrap(cov_im[136 + i], 32)) for i in range(ELEMENTS)])
    return matrix, vector


def solve_double(cov_re, cov_im, loading):
    """conj(w) with its largest part scaled into [2^13, 2^14)."""
    matrix, vector = unpack(cov_re, cov_im, loading)
    weights = np.conj(np.linalg.solve(matrix, vector))
    largest = max(np.max(np.abs(weights.real)), np.max(np.abs(weights.imag)))
    shift = int(np.floor(OUTPUT_TOP - np.log2(largest)))
    return weights * 2.0 ** shift


def page_parts(page):
    parts = []
    for word in page:
        parts.append(complex(wrap(word >> 16, 16), wrap(word & 0xFFFF, 16)))
    return np.array(parts)


# ----------------------------------------------------------------------------
# Test cases like the real use
# ----------------------------------------------------------------------------

def steering(rng):
    u, v = rng.uniform(-0.7, 0.7, size=2)
    rows, cols = np.divmod(np.arange(ELEMENTS), 4)
    return np.exp(1j * np.pi * (u * cols + v * rows))


def snapshot(rng, sources, amplitudes, noise, symbol=None):
    value = np.zeros(ELEMENTS, dtype=complex)
    for index, (vector, amplitude) in enumerate(zip(sources, amplitudes)):
        if index == 0 and symbol is not None:
            signal = symbol / np.sqrt(2)
        else:
            signal = (rng.choice([-1, 1]) + 1j * rng.choice([-1, 1])) / np.sqrt(2)
        value += amplitude * signal * vector
    value += noise * (rng.standard_normal(ELEMENTS) + 1j * rng.standard_normal(ELEMENTS))
    re = np.clip(np.round(value.real), -512, 511).astype(np.int64)
    im = np.clip(np.round(value.imag), -512, 511).astype(np.int64)
    return re, im


def random_case(rng):
    """Covariance half (152 re and im words), symbol flag and loading."""
    count = rng.integers(1, 4)
    sources = [steering(rng) for _ in range(count)]
    amplitudes = rng.uniform(20, 420 / count, size=count)
    noise = 10 ** rng.uniform(0, 1.7)
    captures = int(rng.integers(20, 103))
    symbols = int(rng.integers(1, 8))
    loading = int(np.round(2 ** rng.uniform(4, 12)))
    cov_re = [0] * ENTRIES
    cov_im = [0] * ENTRIES
    for _ in range(captures):
        re, im = snapshot(rng, sources, amplitudes, noise)
        for i in range(ELEMENTS):
            for j in range(i, ELEMENTS):
                k = i * 16 - i * (i - 1) // 2 + (j - i)
                cov_re[k] += int(re[i] * re[j] + im[i] * im[j])
                cov_im[k] += int(im[i] * re[j] - re[i] * im[j])
    for _ in range(symbols):
        sr, si = rng.choice([-1, 1]), rng.choice([-1, 1])
        re, im = snapshot(rng, sources, amplitudes, noise, symbol=complex(sr, si))
        for i in range(ELEMENTS):
            cov_re[136 + i] += int(re[i] * sr + im[i] * si)
            cov_im[136 + i] += int(im[i] * sr - re[i] * si)
    return cov_re, cov_im, True, loading


def measure(cases=300, seed=1):
    rng = np.random.default_rng(seed)
    worst = 0.0
    mismatched_shift = 0
    for _ in range(cases):
        cov_re, cov_im, has_symbol, loading = random_case(rng)
        page, info = solve_fixed(cov_re, cov_im, has_symbol, loading)
        if page is None:
            raise RuntimeError("fault %s in a normal case" % info["fault"])
        reference = solve_double(cov_re, cov_im, loading)
        fixed = page_parts(page)
        # a largest part next to 2^13 or 2^14 can fall into the other octave
        ratio = np.max(np.abs(np.concatenate([fixed.real, fixed.imag]))) / np.max(np.abs(np.concatenate([reference.real, reference.imag])))
        if ratio > 1.5 or ratio < 0.75:
            mismatched_shift += 1
            reference *= 2.0 ** np.round(np.log2(ratio))
        error = max(np.max(np.abs(fixed.real - reference.real)), np.max(np.abs(fixed.imag - reference.imag)))
        worst = max(worst, error)
    return worst, mismatched_shift


if __name__ == "__main__":
    import sys
    count = int(sys.argv[1]) if len(sys.argv) > 1 else 300
    worst, mismatched = measure(count)
    print("cases %d  worst error %.2f LSB  normalization differs in %d" % (count, worst, mismatched))
