# =============================================================================
# codes.py
# Canonical prefix codes, code limits and offsets
# =============================================================================

MAX_LENGTH = 16
MAX_SYMBOLS = 256
LIMIT_MASK = (1 << 17) - 1


# -----------------------------------------------------------------------------
# Length assignment
# -----------------------------------------------------------------------------

def limited_lengths(weights, max_length=MAX_LENGTH):
    """Package-merge code lengths for positive weights, at most max_length."""
    count = len(weights)
    if count == 0:
        return []
    if count == 1:
        return [1]
    assert count <= (1 << max_length)

    # each item is (weight, symbols it contains)
    leaves = sorted(((weight, (index,)) for index, weight in enumerate(weights)),
                    key=lambda item: item[0])
    current = list(leaves)
    for _ in range(max_length - 1):
        packages = []
        for position in range(0, len(current) - 1, 2):
            first = current[position]
            second = current[position + 1]
            packages.append((first[0] + second[0], first[1] + second[1]))
        current = sorted(leaves + packages, key=lambda item: item[0])

    lengths = [0] * count
    for weight, symbols in current[:2 * count - 2]:
        for symbol in symbols:
            lengths[symbol] += 1
    return lengths


def kraft_sum(lengths):
    return sum(1 << (MAX_LENGTH - length) for length in lengths)


# -----------------------------------------------------------------------------
# Canonical code
# -----------------------------------------------------------------------------

class Code:
    """Canonical code over symbol indices 0..n-1, lengths non-decreasing."""

    def __init__(self, lengths):
        assert 1 <= len(lengths) <= MAX_SYMBOLS
        assert all(1 <= length <= MAX_LENGTH for length in lengths)
        assert list(lengths) == sorted(lengths), "symbol order follows length"
        assert kraft_sum(lengths) <= (1 << MAX_LENGTH), "not a prefix code"
        self.lengths = list(lengths)

        self.counts = [0] * (MAX_LENGTH + 1)
        for length in lengths:
            self.counts[length] += 1

        # first codeword and first symbol of each length
        self.first = [0] * (MAX_LENGTH + 1)
        self.base = [0] * (MAX_LENGTH + 1)
        for length in range(2, MAX_LENGTH + 1):
            self.first[length] = 2 * (self.first[length - 1] + self.counts[length - 1])
            self.base[length] = self.base[length - 1] + self.counts[length - 1]

    @property
    def symbols(self):
        return len(self.lengths)

    def complete(self):
        return kraft_sum(self.lengths) == (1 << MAX_LENGTH)

    def limits(self):
        """17-bit limit for lengths 1 to 16 (list index length - 1)."""
        return [(self.first[length] + self.counts[length]) << (MAX_LENGTH - length)
                for length in range(1, MAX_LENGTH + 1)]

    def offsets(self):
        return [(self.base[length] - self.first[length]) % 256
                for length in range(1, MAX_LENGTH + 1)]

    def codeword(self, symbol):
        length = self.lengths[symbol]
        return self.first[length] + symbol - self.base[length], length


# -----------------------------------------------------------------------------
# Hardware view of one layer
# -----------------------------------------------------------------------------

def check_limits(limits):
    assert len(limits) == MAX_LENGTH
    assert all(0 <= limit <= LIMIT_MASK for limit in limits)
    for length in range(1, MAX_LENGTH):
        assert limits[length] >= limits[length - 1], "limits fall with length"


def decode_window(window, limits, offsets):
    """Length and symbol index of a 16-bit window; symbol None if no match."""
    for length in range(1, MAX_LENGTH + 1):
        if window < limits[length - 1]:
            code = window >> (MAX_LENGTH - length)
            return length, (code + offsets[length - 1]) % 256
    return MAX_LENGTH, None


def encode_symbol(symbol, limits, offsets):
    """Shortest codeword that the given limits and offsets decode to symbol."""
    below = 0
    for length in range(1, MAX_LENGTH + 1):
        shift = MAX_LENGTH - length
        first = below >> shift
        end = limits[length - 1] >> shift
        if end > first:
            code = first + (symbol - offsets[length - 1] - first) % 256
            if code < end:
                return code, length
        below = limits[length - 1]
    raise ValueError("symbol %d has no codeword" % symbol)


def invalid_window(limits):
    """A window that meets no limit, or None for a complete code."""
    if limits[MAX_LENGTH - 1] > 0xFFFF:
        return None
    return 0xFFFF
