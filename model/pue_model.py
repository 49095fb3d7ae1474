TONES = 4
SIZE = 16
WORDS = 4
BEATS = TONES * SIZE * WORDS
BATCHES = 512
MAX_LINES = 15
SMALL_LIMIT = 1 << 24
COUNT_LIMIT = 65535


# HELPERS

def rhe(v, n):
    """Shift v right by n bits, rounding half to even."""
    if n == 0:
        return v
    q = v >> n
    rem = v - (q << n)
    half = 1 << (n - 1)
    if rem > half or (rem == half and q & 1):
        return q + 1
    return q


def sat(v, bits):
    """Clamp v to the signed range of the given width."""
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, v))


def to_signed(v, bits):
    """Read the low bits of v as a two's complement number."""
    v &= (1 << bits) - 1
    if v >> (bits - 1):
        return v - (1 << bits)
    return v


# COEFFICIENT PACKING

def pack(re, im):
    """Pack a Q2.13 pair into 32 bits, real in [15:0], imaginary in [31:16]."""
    return ((im & 0xFFFF) << 16) | (re & 0xFFFF)


def unpack(word):
    """Split a 32-bit coefficient into its signed (re, im) pair."""
    return to_signed(word, 16), to_signed(word >> 16, 16)


def pack_word(coefficients):
    """Pack four 32-bit coefficients into one 128-bit word, coefficient q at [32q+31:32q]."""
    word = 0
    for q, value in enumerate(coefficients):
        word |= (value & 0xFFFFFFFF) << (32 * q)
    return word


def unpack_word(word):
    """Split a 128-bit word into its four 32-bit coefficients."""
    return [(word >> (32 * q)) & 0xFFFFFFFF for q in range(WORDS)]


# SEED TABLE

def seed(index):
    """Seed for idx: round half up of 2^20 / (256 + idx + 0.5), in integers."""
    divisor = 2 * (256 + index) + 1
    return ((1 << 22) + divisor) // (2 * divisor)


SEED_TABLE = [seed(index) for index in range(256)]


# PIVOT UNIT

def newton(mn):
    """One Newton-Raphson step from the seed: returns (y0, y1), y1 / 2^20 close to 2^31 / mn."""
    y0 = SEED_TABLE[(mn >> 23) & 0xFF]
    x = mn >> 14
    t = x * y0
    e2 = (1 << 30) - t
    ef = e2 >> 11
    y1 = (y0 * ef) >> 10
    return y0, y1


def pivot_steps(a, b):
    """Intermediate values of the pivot unit for the diagonal a + jb."""
    m = a * a + b * b
    small = m < SMALL_LIMIT
    if small:
        s = 0
        mn = 1 << 31
    else:
        s = 31 - (m.bit_length() - 1)
        mn = m << s
    y0, y1 = newton(mn)
    sh = 23 - s
    r_re = sat(rhe(a * y1, sh), 18)
    r_im = sat(rhe(-(b * y1), sh), 18)
    if small:
        r_re = r_im = 0
    return {"m": m, "small": small, "s": s, "mn": mn, "index": (mn >> 23) & 0xFF, "y0": y0, "y1": y1,
            "sh": sh, "r_re": r_re, "r_im": r_im}


def pivot(a, b):
    """Reciprocal of the diagonal a + jb (signed 16 each): returns (small, r_re, r_im), r in Q2.15."""
    steps = pivot_steps(a, b)
    return steps["small"], steps["r_re"], steps["r_im"]


# COLUMN SCALER

def scale(p, r_re, r_im):
    """Scaled coefficient c = p * r, Q2.13 times Q2.15 rounded back to Q2.13."""
    pr, pi = p
    c_re = sat(rhe(pr * r_re - pi * r_im, 15), 16)
    c_im = sat(rhe(pr * r_im + pi * r_re, 15), 16)
    return c_re, c_im


def scale_column(column, r_re, r_im, small):
    """Scaled column c[i] for the 16 entries of column k, or the raw column when the pivot is small."""
    if small:
        return list(column)
    return [scale(p, r_re, r_im) for p in column]


# UPDATE LANE

def update(x, c, p):
    """Element update y = x - c * p, each part rounded and saturated."""
    c_re, c_im = c
    p_re, p_im = p
    m_re = sat(rhe(c_re * p_re - c_im * p_im, 13), 16)
    m_im = sat(rhe(c_re * p_im + c_im * p_re, 13), 16)
    return sat(x[0] - m_re, 16), sat(x[1] - m_im, 16)


# DOWNDATE

def downdate_tone(matrix, k):
    """Remove line k from one tone: returns (new_matrix, small), matrix[i][j] = P[i][j] as (re, im)."""
    a, b = matrix[k][k]
    small, r_re, r_im = pivot(a, b)
    if small:
        return [list(row) for row in matrix], True

    column = [matrix[i][k] for i in range(SIZE)]
    c = scale_column(column, r_re, r_im, False)
    p = matrix[k]
    result = []
    for i in range(SIZE):
        row = []
        for j in range(SIZE):
            if i == k or j == k:
                row.append((0, 0))
            else:
                row.append(update(matrix[i][j], c[i], p[j]))
        result.append(row)
    return result, False


def process_batch(batch, lines):
    """Run the downdates of the line list over the four tones of a batch: returns (result_batch, small_cases)."""
    result = [[list(row) for row in matrix] for matrix in batch]
    small_cases = []
    for index, line in enumerate(lines):
        for tone in range(TONES):
            result[tone], small = downdate_tone(result[tone], line)
            if small:
                small_cases.append((tone, index, line))
    return result, small_cases


# STORAGE ORDER

def address(tone, column, word):
    """SRAM word address and beat index of rows 4*word..4*word+3 of a column."""
    return tone * 64 + column * 4 + word


def batch_to_beats(batch):
    """Four tone matrices to 256 words of 128 bits, in storage and stream order."""
    beats = []
    for tone in range(TONES):
        for j in range(SIZE):
            for w in range(WORDS):
                rows = range(4 * w, 4 * w + 4)
                beats.append(pack_word([pack(*batch[tone][i][j]) for i in rows]))
    return beats


def beats_to_batch(beats):
    """256 words of 128 bits back to four tone matrices."""
    if len(beats) != BEATS:
        raise ValueError(f"a batch has {BEATS} beats, got {len(beats)}")
    batch = [[[None] * SIZE for _ in range(SIZE)] for _ in range(TONES)]
    for tone in range(TONES):
        for j in range(SIZE):
            for w in range(WORDS):
                coefficients = unpack_word(beats[address(tone, j, w)])
                for q in range(WORDS):
                    batch[tone][4 * w + q][j] = unpack(coefficients[q])
    return batch


# REGISTER PORT

CONTROL = 0x00
FIRST_BATCH = 0x01
BATCH_COUNT = 0x02
LINE_COUNT = 0x03
SOURCE = 0x04
LINES_0 = 0x05
LINES_1 = 0x06
STATUS = 0x08
PROGRESS = 0x09
SMALL_COUNT = 0x0A
SMALL_FIRST = 0x0B
IDENT = 0x0F

REQUEST_MASKS = {
    FIRST_BATCH: 0x1FF,
    BATCH_COUNT: 0x3FF,
    LINE_COUNT: 0xF,
    SOURCE: 0x1,
    LINES_0: 0xFFFFFFFF,
    LINES_1: 0x0FFFFFFF,
}

STREAM = 0
FINISHED = 1

BUSY = 1
FIELD = 2
NOT_HELD = 3
FRAMING = 4

IDENT_CODE = 0x505545


class Engine:
    """Request-level model of the register port, the status counters and the held finished results.

    Each request runs to completion in finish(). Values that depend on timing inside a request read as None.
    """

    def __init__(self, lanes=2):
        self.lanes = lanes
        self.reset()

    def reset(self):
        """Core reset: registers, status and held results are cleared."""
        self.registers = {address: 0 for address in REQUEST_MASKS}
        self.busy = False
        self.done = False
        self.error = False
        self.error_code = 0
        self.small_seen = False
        self.small_count = 0
        self.small_first = None
        self.progress = 0
        self.results = {}
        self.finish_order = []
        self.request = None
        self.outputs = []

    # HELD RESULTS

    def held(self, batch):
        """True when the batch's newest result is surely held, False when none is, None when unknown."""
        if batch not in self.results:
            return False
        if batch in self.finish_order[-2:]:
            return True
        return None

    # REGISTER ACCESS

    def write(self, address, value):
        """Register write; CONTROL acts, request fields are stored, other addresses are ignored."""
        if address == CONTROL:
            if value & 2:
                self.clear()
            if value & 1:
                return self.start()
            return None
        if address in REQUEST_MASKS:
            self.registers[address] = value & REQUEST_MASKS[address]
        return None

    def read(self, address):
        """Register read; None where the value depends on timing inside a running request."""
        if address in REQUEST_MASKS:
            return self.registers[address]
        if address == IDENT:
            return (IDENT_CODE << 8) | self.lanes
        if address not in (STATUS, PROGRESS, SMALL_COUNT, SMALL_FIRST):
            return 0
        if self.busy or self.small_count is None:
            return None
        if address == STATUS:
            return (int(self.busy) | int(self.done) << 1 | int(self.error) << 2 | int(self.small_seen) << 3
                    | self.error_code << 4)
        if address == PROGRESS:
            return self.progress
        if address == SMALL_COUNT:
            return self.small_count
        if self.small_first is None:
            return 0
        batch, tone, index, line = self.small_first
        return 1 << 31 | line << 16 | index << 12 | tone << 10 | batch

    def clear(self):
        """CLEAR: done, error, error code and the small-pivot status and counters."""
        self.done = False
        self.error = False
        self.error_code = 0
        if self.busy:
            self.small_seen = self.small_count = self.small_first = None
        else:
            self.small_seen = False
            self.small_count = 0
            self.small_first = None

    def framing_error(self):
        """Input stream beat with tlast misplaced."""
        self.refuse(FRAMING)

    def refuse(self, code):
        self.error = True
        self.error_code = code
        return False, code

    # REQUESTS

    def lines(self):
        """Line list held in LINES_0 and LINES_1, LINE_COUNT entries."""
        packed = self.registers[LINES_0] | self.registers[LINES_1] << 32
        return [(packed >> (4 * n)) & 0xF for n in range(self.registers[LINE_COUNT])]

    def start(self):
        """START: returns (accepted, error_code), or (None, None) when a named batch may or may not be held."""
        if self.busy:
            return self.refuse(BUSY)

        first = self.registers[FIRST_BATCH]
        count = self.registers[BATCH_COUNT]
        if count == 0 or self.registers[LINE_COUNT] == 0 or first + count > BATCHES:
            return self.refuse(FIELD)

        source = self.registers[SOURCE]
        if source == FINISHED:
            if count > 2:
                return self.refuse(NOT_HELD)
            states = [self.held(batch) for batch in range(first, first + count)]
            if False in states:
                return self.refuse(NOT_HELD)
            if None in states:
                return None, None

        self.busy = True
        self.done = False
        self.progress = 0
        self.small_seen = False
        self.small_count = 0
        self.small_first = None
        self.request = (first, count, self.lines(), source)
        return True, 0

    def finish(self, batches=None):
        """Run the accepted request to its end; batches are the stream's input batches for source stream."""
        if self.request is None:
            raise RuntimeError("no request is running")
        first, count, lines, source = self.request
        if source == STREAM and (batches is None or len(batches) != count):
            raise ValueError(f"a stream request needs {count} input batches")

        self.outputs = []
        for n in range(count):
            batch = first + n
            source_batch = batches[n] if source == STREAM else self.results[batch]
            result, small_cases = process_batch(source_batch, lines)
            if self.small_count is not None:
                self.small_count = min(COUNT_LIMIT, self.small_count + len(small_cases))
                if small_cases:
                    self.small_seen = True
                if small_cases and self.small_first is None:
                    self.small_first = (batch, *small_cases[0])
            self.results[batch] = result
            self.finish_order.append(batch)
            self.outputs.append((batch, result))
            self.progress += 1

        self.request = None
        self.busy = False
        self.done = True
        return self.outputs

    def submit(self, first_batch, batch_count, lines, source, batches=None):
        """Write the request registers and START, then run it: returns (accepted, error_code).

        accepted and error_code are None when the outcome depends on results that may or may not be held.
        """
        if not 0 <= first_batch < BATCHES or not 0 <= batch_count < 1024:
            raise ValueError("batch fields do not fit their registers")
        if len(lines) > MAX_LINES or any(not 0 <= line < SIZE for line in lines):
            raise ValueError("line list does not fit its registers")
        packed = 0
        for n, line in enumerate(lines):
            packed |= line << (4 * n)

        self.write(FIRST_BATCH, first_batch)
        self.write(BATCH_COUNT, batch_count)
        self.write(LINE_COUNT, len(lines))
        self.write(SOURCE, source)
        self.write(LINES_0, packed & 0xFFFFFFFF)
        self.write(LINES_1, packed >> 32)
        accepted, code = self.write(CONTROL, 1)
        if accepted:
            self.finish(batches)
        return accepted, code
