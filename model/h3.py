"""H3 hash matrix of the line log index and the hash of one address."""

SEED = 0x4C4C49
ROWS = 54
ADDRESS_BITS = 42
MASK64 = (1 << 64) - 1


def splitmix64(state):
    state = (state + 0x9E3779B97F4A7C15) & MASK64
    z = state
    z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
    z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & MASK64
    return state, z ^ (z >> 31)


def matrix():
    rows = []
    state = SEED
    for _ in range(ROWS):
        state, value = splitmix64(state)
        rows.append(value & ((1 << ADDRESS_BITS) - 1))
    return rows


MATRIX = matrix()


def h3(address):
    value = 0
    for index, row in enumerate(MATRIX):
        value |= (bin(address & row).count("1") & 1) << index
    return value


def fields(address):
    """Shard, four way rows, and the two bloom (row, bit) pairs."""
    h = h3(address)
    shard = h & 0x3
    ways = [(h >> (2 + 8 * way)) & 0xFF for way in range(4)]
    bloom = []
    for filt in range(2):
        base = 34 + 10 * filt
        bloom.append(((h >> base) & 0x7F, (h >> (base + 7)) & 0x7))
    return shard, ways, bloom


def write_include(path):
    with open(path, "w") as out:
        out.write("// H3 hash matrix, written by model/h3.py; do not edit\n")
        for index, row in enumerate(MATRIX):
            out.write(f"localparam [41:0] H3_ROW_{index} = 42'h{row:011x};\n")


if __name__ == "__main__":
    import sys
    write_include(sys.argv[1] if len(sys.argv) > 1 else "rtl/lli_h3_matrix.vh")
